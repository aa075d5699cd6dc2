// ============================================================================
// clock_gate.sv   wrapper of the kit integrated clock gate
// ============================================================================

// DRIVE selects the gate's strength, since the flow keeps every ICG out of
// its repairs. The gates of registers take 1. A gate that drives a
// register file's clock pin takes 4 or more, because the weakest gate
// would drive that pin with more transition than the limit and the
// macro's tables allow.
module clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic         clk,
  input  logic         enable,
  input  logic         test_enable,
  output logic         gated_clk
);

  generate
    if (DRIVE == 1) begin : g_x1
      ICGx1_ASAP7_75t_R u_clock_gate_cell (
        .CLK   (clk),
        .ENA   (enable),
        .SE    (test_enable),
        .GCLK  (gated_clk)
      );
    end else if (DRIVE == 2) begin : g_x2
      ICGx2_ASAP7_75t_R u_clock_gate_cell (
        .CLK   (clk),
        .ENA   (enable),
        .SE    (test_enable),
        .GCLK  (gated_clk)
      );
    end else if (DRIVE == 3) begin : g_x3
      ICGx3_ASAP7_75t_R u_clock_gate_cell (
        .CLK   (clk),
        .ENA   (enable),
        .SE    (test_enable),
        .GCLK  (gated_clk)
      );
    end else if (DRIVE == 4) begin : g_x4
      ICGx4_ASAP7_75t_R u_clock_gate_cell (
        .CLK   (clk),
        .ENA   (enable),
        .SE    (test_enable),
        .GCLK  (gated_clk)
      );
    end else if (DRIVE == 5) begin : g_x5
      ICGx5_ASAP7_75t_R u_clock_gate_cell (
        .CLK   (clk),
        .ENA   (enable),
        .SE    (test_enable),
        .GCLK  (gated_clk)
      );
    end else if (DRIVE == 8) begin : g_x8
      ICGx8DC_ASAP7_75t_R u_clock_gate_cell (
        .CLK   (clk),
        .ENA   (enable),
        .SE    (test_enable),
        .GCLK  (gated_clk)
      );
    end else begin : g_unsupported
      $error("clock_gate: DRIVE must be 1 to 5 or 8");
    end
  endgenerate

endmodule
