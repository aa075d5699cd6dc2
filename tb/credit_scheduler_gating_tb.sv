// ============================================================================
// credit_scheduler_gating_tb.sv   gated against ungated register file clocks
// ============================================================================

module credit_scheduler_gating_tb;

  localparam int COMPARE_MIN = 1000;
  localparam int SHOWN_MAX   = 20;

  // ==========================================================================
  // Locked bench with the gated design
  // ==========================================================================

  credit_scheduler_tb bench ();

  // ==========================================================================
  // Ungated design on the same inputs
  // ==========================================================================

  logic          ungated_req_ready;
  logic          ungated_arr_ready;
  logic          ungated_grant_valid;
  logic [255:0]  ungated_grant_data;
  logic [16:0]   ungated_scan_out;

  ungated_credit_scheduler ungated (
    .core_clk     (bench.core_clk),
    .core_rst_n   (bench.core_rst_n),
    .ref_clk      (bench.ref_clk),
    .ref_rst_n    (bench.ref_rst_n),
    .req_valid    (bench.req_valid),
    .req_data     (bench.req_data),
    .req_ready    (ungated_req_ready),
    .arr_valid    (bench.arr_valid),
    .arr_data     (bench.arr_data),
    .arr_ready    (ungated_arr_ready),
    .pause        (bench.pause),
    .grant_valid  (ungated_grant_valid),
    .grant_data   (ungated_grant_data),
    .grant_ready  (bench.grant_ready),
    .scan_en      (bench.scan_en),
    .test_mode    (bench.test_mode),
    .scan_in      (bench.scan_in),
    .scan_out     (ungated_scan_out)
  );

  // ==========================================================================
  // Comparison
  // ==========================================================================

  int clock;
  int compared;
  int differences;
  int first_difference;
  int output_differences [string];

  function automatic void note(string edge_name, string name, logic [255:0] gated, logic [255:0] ungated);
    differences++;
    if (first_difference < 0) begin
      first_difference = clock;
    end
    if (!output_differences.exists(name)) begin
      output_differences[name] = 0;
    end
    output_differences[name]++;
    if (differences <= SHOWN_MAX) begin
      $display("MISMATCH clock %0d %s edge: %s differs from the ungated RTL, gated %0h, ungated %0h", clock,
               edge_name, name, gated, ungated);
    end
  endfunction

  // Every output in every clock, as each edge samples it and again once the
  // edge's updates and the bench's new inputs have settled
  function automatic void compare(string edge_name);
    compared++;
    if (bench.req_ready !== ungated_req_ready) begin
      note(edge_name, "req_ready", 256'(bench.req_ready), 256'(ungated_req_ready));
    end
    if (bench.arr_ready !== ungated_arr_ready) begin
      note(edge_name, "arr_ready", 256'(bench.arr_ready), 256'(ungated_arr_ready));
    end
    if (bench.grant_valid !== ungated_grant_valid) begin
      note(edge_name, "grant_valid", 256'(bench.grant_valid), 256'(ungated_grant_valid));
    end
    if (bench.grant_data !== ungated_grant_data) begin
      note(edge_name, "grant_data", bench.grant_data, ungated_grant_data);
    end
    if (bench.scan_out !== ungated_scan_out) begin
      note(edge_name, "scan_out", 256'(bench.scan_out), 256'(ungated_scan_out));
    end
  endfunction

  initial begin
    clock            = 0;
    compared         = 0;
    differences      = 0;
    first_difference = -1;
  end

  always @(posedge bench.core_clk) begin
    clock++;
    compare("rising");
  end

  always @(negedge bench.core_clk) begin
    compare("falling");
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  // The bench ends every run with $finish, after its own verdict
  final begin
    string counts;
    counts = "";
    foreach (output_differences[name]) begin
      counts = {counts, $sformatf(" %s %0d", name, output_differences[name])};
    end
    $display("COMPARE %0d clocks, %0d edges compared, %0d differences%s", clock, compared, differences,
             differences > 0 ? {", by output:", counts} : "");
    if (differences > 0) begin
      $display("COMPARE FAIL: first difference at clock %0d", first_difference);
    end else if (clock < COMPARE_MIN) begin
      $display("COMPARE FAIL: %0d clocks, fewer than %0d", clock, COMPARE_MIN);
    end else begin
      $display("COMPARE PASS");
    end
  end

endmodule
