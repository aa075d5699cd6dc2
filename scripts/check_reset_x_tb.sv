// ============================================================================
// check_reset_x_tb.sv   unknown values on the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module check_reset_x_tb;

  parameter int RESET_CLOCKS = 32;
  parameter int RUN_CLOCKS   = 400;

  localparam realtime CORE_HALF  = 0.625;
  localparam realtime REF_HALF   = 3.2;
  localparam int      SIGNALS    = 20;

  logic          core_clk    = 1'b0;
  logic          ref_clk     = 1'b0;
  logic          core_rst_n  = 1'b0;
  logic          ref_rst_n   = 1'b0;
  logic          req_valid   = 1'b0;
  logic [63:0]   req_data    = '0;
  logic          arr_valid   = 1'b0;
  logic [31:0]   arr_data    = '0;
  logic [15:0]   pause       = '0;
  logic          grant_ready = 1'b1;
  logic          scan_en     = 1'b0;
  logic          test_mode   = 1'b0;
  logic [16:0]   scan_in     = '0;

  wire           req_ready;
  wire           arr_ready;
  wire           grant_valid;
  wire  [255:0]  grant_data;
  wire  [16:0]   scan_out;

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

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(REF_HALF)  ref_clk  = ~ref_clk;

  // ==========================================================================
  // Sampling
  // ==========================================================================

  wire  [SIGNALS-1:0] control = {scan_out, grant_valid, arr_ready, req_ready};
  string              names [SIGNALS];
  int                 unknown [SIGNALS];
  realtime            first_unknown [SIGNALS];
  logic               sampling     = 1'b0;
  int                 samples      = 0;
  int                 grant_beats  = 0;
  int                 grant_data_x = 0;
  int                 clocks       = 0;
  int                 req_ready_at = -1;
  int                 arr_ready_at = -1;

  always @(negedge core_clk) begin
    clocks++;
    if (sampling) begin
      samples++;
      for (int index = 0; index < SIGNALS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown[index]++;
        end
      end
      if (grant_valid === 1'b1) begin
        grant_beats++;
        if ($isunknown(grant_data)) begin
          grant_data_x++;
        end
      end
      if (core_rst_n && req_ready === 1'b1 && req_ready_at < 0) begin
        req_ready_at = clocks;
      end
      if (core_rst_n && arr_ready === 1'b1 && arr_ready_at < 0) begin
        arr_ready_at = clocks;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Both resets are asserted from power-up. Sampling starts once four
  // reference clocks have passed, so that the synchronous resets of both
  // domains have acted, and release falls between clock edges.
  initial begin
    int release_clock;
    names[0] = "req_ready";
    names[1] = "arr_ready";
    names[2] = "grant_valid";
    for (int index = 0; index < 17; index++) begin
      names[3 + index] = $sformatf("scan_out[%0d]", index);
    end

    #(8 * REF_HALF + 0.1);
    sampling = 1'b1;
    wait (clocks >= RESET_CLOCKS);
    #(CORE_HALF / 2);
    core_rst_n = 1'b1;
    #(REF_HALF / 2);
    ref_rst_n = 1'b1;
    release_clock = clocks;
    $display("RELEASE %0d", release_clock);

    wait (clocks >= release_clock + RUN_CLOCKS);
    #(CORE_HALF / 2);
    $display("SAMPLES %0d", samples);
    $display("RELEASE_CLOCK %0d", release_clock);
    $display("REQ_READY_AT %0d", req_ready_at);
    $display("ARR_READY_AT %0d", arr_ready_at);
    $display("GRANT_BEATS %0d", grant_beats);
    $display("GRANT_DATA_X %0d", grant_data_x);
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown[index] != 0) begin
        $display("XZ %s %0d %0.3f", names[index], unknown[index], first_unknown[index]);
      end
    end
    $display("DONE");
    $finish;
  end

endmodule
