// ============================================================================
// check_scan_shift_tb.sv   scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module check_scan_shift_tb;

  parameter int CYCLES = 1;

  logic          core_clk    = 1'b0;
  logic          ref_clk     = 1'b0;
  logic          core_rst_n  = 1'b1;
  logic          ref_rst_n   = 1'b1;
  logic          req_valid   = 1'b0;
  logic [63:0]   req_data    = '0;
  logic          arr_valid   = 1'b0;
  logic [31:0]   arr_data    = '0;
  logic [15:0]   pause       = '0;
  logic          grant_ready = 1'b1;
  logic          scan_en     = 1'b1;
  logic          test_mode   = 1'b1;
  logic [16:0]   scan_in     = '0;

  wire           req_ready;
  wire           arr_ready;
  wire           grant_valid;
  wire  [255:0]  grant_data;
  wire  [16:0]   scan_out;

  logic [16:0]   pattern [CYCLES];
  string         pattern_file;

  credit_scheduler u_credit_scheduler (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ref_clk      (ref_clk),
    .ref_rst_n    (ref_rst_n),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_ready    (req_ready),
    .arr_valid    (arr_valid),
    .arr_data     (arr_data),
    .arr_ready    (arr_ready),
    .pause        (pause),
    .grant_valid  (grant_valid),
    .grant_data   (grant_data),
    .grant_ready  (grant_ready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Tester clocks, 100 MHz and in phase
  always #5 core_clk = ~core_clk;
  always #5 ref_clk  = ~ref_clk;

  // Shift: new scan_in at each falling edge, scan_out sampled just before it
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $display("ERROR no +pattern file");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      scan_in = pattern[cycle - 1];
      #10;
      $display("SHIFT %0d %b", cycle, scan_out);
    end
    $display("DONE");
    $finish;
  end

endmodule
