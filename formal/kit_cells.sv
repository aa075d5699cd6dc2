// ============================================================================
// kit_cells.sv   empty boxes of the kit cells for the proofs
// ============================================================================

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic         CLK,
  input  logic         ENA,
  input  logic         SE,
  output logic         GCLK
);
endmodule

(* blackbox *)
module ICGx2_ASAP7_75t_R (
  input  logic         CLK,
  input  logic         ENA,
  input  logic         SE,
  output logic         GCLK
);
endmodule

(* blackbox *)
module ICGx3_ASAP7_75t_R (
  input  logic         CLK,
  input  logic         ENA,
  input  logic         SE,
  output logic         GCLK
);
endmodule

(* blackbox *)
module ICGx4_ASAP7_75t_R (
  input  logic         CLK,
  input  logic         ENA,
  input  logic         SE,
  output logic         GCLK
);
endmodule

(* blackbox *)
module ICGx5_ASAP7_75t_R (
  input  logic         CLK,
  input  logic         ENA,
  input  logic         SE,
  output logic         GCLK
);
endmodule

(* blackbox *)
module ICGx8DC_ASAP7_75t_R (
  input  logic         CLK,
  input  logic         ENA,
  input  logic         SE,
  output logic         GCLK
);
endmodule

(* blackbox *)
module fakeregfile_64x64 (
  input  logic         rclk,
  input  logic         wclk,
  input  logic         ren_in,
  input  logic [5:0]   raddr_in,
  output logic [63:0]  rdata_out,
  input  logic         wen_in,
  input  logic [5:0]   waddr_in,
  input  logic [63:0]  wdata_in,
  input  logic [63:0]  wmask_in
);
endmodule
