// ============================================================================
// bank_memory.sv   wrapper of one 64 x 64 register file macro
// ============================================================================

// Each clock pin of the register file has its own clock gate. The read
// gate opens on the exact read enable: the operation flags cannot serve,
// since they are loaded at the edge that reads the row. The write gate
// opens on write_gate_enable, a superset of the write enable formed from
// bank flip-flops, which keeps the grant check off the gate's enable path.
// The macro keeps its exact enables on ren_in and wen_in, so it behaves as
// without gates on every edge that reaches it, and holds its read data on
// every other. With scan_en high both gates pass every edge. The gates are
// of the strength of the clock buffer that stood here before them, so
// that the pins keep their place in the tree.
module bank_memory #(
  parameter int GATE_DRIVE = 8
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic        write_gate_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  clock_gate #(
    .DRIVE (GATE_DRIVE)
  ) u_read_gate (
    .clk          (clk),
    .enable       (read_enable),
    .test_enable  (scan_en),
    .gated_clk    (read_clk)
  );

  clock_gate #(
    .DRIVE (GATE_DRIVE)
  ) u_write_gate (
    .clk          (clk),
    .enable       (write_gate_enable),
    .test_enable  (scan_en),
    .gated_clk    (write_clk)
  );

  fakeregfile_64x64 u_regfile (
    .rclk       (read_clk),
    .wclk       (write_clk),
    .ren_in     (read_enable),
    .raddr_in   (read_address),
    .rdata_out  (read_data),
    .wen_in     (write_enable),
    .waddr_in   (write_address),
    .wdata_in   (write_data),
    .wmask_in   ({64{1'b1}})
  );

endmodule
