// ============================================================================
// config_registers.sv   register map written by configuration records
// ============================================================================

module config_registers (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              write_valid,
  input  logic [15:0]       write_address,
  // No register is wider than 16 bits, so data bits 31:16 are unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       write_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [4:0]        chip_id,
  output logic [5:0][7:0]   class_quantum,
  output logic [15:0][15:0] port_rate,
  output logic [15:0][7:0]  port_depth,
  output logic [15:0][15:0] port_cap,
  output logic [15:0]       cap_write
);

  localparam logic [15:0] CHIP_ADDRESS    = 16'h0000;
  localparam logic [15:0] QUANTUM_ADDRESS = 16'h0012;
  localparam logic [11:0] RATE_GROUP      = 12'h010;
  localparam logic [11:0] DEPTH_GROUP     = 12'h020;
  localparam logic [11:0] CAP_GROUP       = 12'h030;

  localparam logic [15:0] RATE_RESET      = 16'd1280;
  localparam logic [7:0]  DEPTH_RESET     = 8'd8;
  localparam logic [7:0]  QUANTUM_RESET   = 8'd1;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic              chip_hit;
  logic [5:0]        quantum_hit;
  logic [15:0]       rate_hit;
  logic [15:0]       depth_hit;
  logic [15:0]       cap_hit;

  assign chip_hit = write_valid & (write_address == CHIP_ADDRESS);

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      quantum_hit[index] = write_valid & (write_address == QUANTUM_ADDRESS + 16'(index));
    end
  end

  always_comb begin
    for (int port = 0; port < 16; port++) begin
      rate_hit[port]  = write_valid & (write_address[15:4] == RATE_GROUP) & (write_address[3:0] == port[3:0]);
      depth_hit[port] = write_valid & (write_address[15:4] == DEPTH_GROUP) & (write_address[3:0] == port[3:0]);
      cap_hit[port]   = write_valid & (write_address[15:4] == CAP_GROUP) & (write_address[3:0] == port[3:0]);
    end
  end

  // ==========================================================================
  // Chip identifier
  // ==========================================================================

  // Every gate opens during reset so that the reset value loads.
  logic              chip_clock;

  clock_gate u_chip_gate (
    .clk          (clk),
    .enable       (chip_hit | ~rst_n),
    .test_enable  (scan_en),
    .gated_clk    (chip_clock)
  );

  always_ff @(posedge chip_clock) begin
    if (!rst_n) begin
      chip_id <= '0;
    end else begin
      chip_id <= write_data[4:0];
    end
  end

  // ==========================================================================
  // Class quanta
  // ==========================================================================

  logic [5:0]        quantum_clock;

  for (genvar index = 0; index < 6; index++) begin : g_quantum
    clock_gate u_quantum_gate (
      .clk          (clk),
      .enable       (quantum_hit[index] | ~rst_n),
      .test_enable  (scan_en),
      .gated_clk    (quantum_clock[index])
    );

    logic [7:0] quantum;

    always_ff @(posedge quantum_clock[index]) begin
      if (!rst_n) begin
        quantum <= QUANTUM_RESET;
      end else begin
        quantum <= write_data[7:0];
      end
    end

    assign class_quantum[index] = quantum;
  end

  // ==========================================================================
  // Port rates, depths and caps
  // ==========================================================================

  logic [15:0]       rate_clock;
  logic [15:0]       depth_clock;
  logic [15:0]       cap_clock;

  for (genvar port = 0; port < 16; port++) begin : g_port
    clock_gate u_rate_gate (
      .clk          (clk),
      .enable       (rate_hit[port] | ~rst_n),
      .test_enable  (scan_en),
      .gated_clk    (rate_clock[port])
    );

    logic [15:0] rate;

    always_ff @(posedge rate_clock[port]) begin
      if (!rst_n) begin
        rate <= RATE_RESET;
      end else begin
        rate <= write_data[15:0];
      end
    end

    assign port_rate[port] = rate;

    clock_gate u_depth_gate (
      .clk          (clk),
      .enable       (depth_hit[port] | ~rst_n),
      .test_enable  (scan_en),
      .gated_clk    (depth_clock[port])
    );

    logic [7:0] depth;

    always_ff @(posedge depth_clock[port]) begin
      if (!rst_n) begin
        depth <= DEPTH_RESET;
      end else begin
        depth <= write_data[7:0];
      end
    end

    assign port_depth[port] = depth;

    clock_gate u_cap_gate (
      .clk          (clk),
      .enable       (cap_hit[port] | ~rst_n),
      .test_enable  (scan_en),
      .gated_clk    (cap_clock[port])
    );

    logic [15:0] cap;

    always_ff @(posedge cap_clock[port]) begin
      if (!rst_n) begin
        cap <= '0;
      end else begin
        cap <= write_data[15:0];
      end
    end

    assign port_cap[port] = cap;
  end

  // ==========================================================================
  // Cap write pulses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_write <= '0;
    end else begin
      cap_write <= cap_hit;
    end
  end

endmodule
