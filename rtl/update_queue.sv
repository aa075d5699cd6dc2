// ============================================================================
// update_queue.sv   first-in first-out queue of bank updates
// ============================================================================

module update_queue #(
  parameter int ENTRIES = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [17:0] push_entry,
  input  logic        pop,
  output logic        head_valid,
  output logic        head_full,
  output logic [17:0] head_entry
);

  localparam int POINTER_WIDTH = $clog2(ENTRIES);
  localparam int COUNT_WIDTH   = $clog2(ENTRIES + 1);

  localparam logic [POINTER_WIDTH-1:0] LAST_INDEX = POINTER_WIDTH'(ENTRIES - 1);
  localparam logic [COUNT_WIDTH-1:0]   FULL_COUNT = COUNT_WIDTH'(ENTRIES);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [17:0]              entry [ENTRIES];

  // ==========================================================================
  // Pointers and occupancy
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push_valid) begin
      write_pointer <= (write_pointer == LAST_INDEX) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= (read_pointer == LAST_INDEX) ? '0 : read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push_valid != pop) begin
      count <= push_valid ? count + 1'b1 : count - 1'b1;
    end
  end

  assign head_valid = (count != '0);
  assign head_full  = (count == FULL_COUNT);
  assign head_entry = entry[read_pointer];

  // ==========================================================================
  // Entry storage
  // ==========================================================================

  // Each entry loads only when written, so it runs on its own gated clock.
  // The gate also opens during reset to let the synchronous reset through.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic        load;
    logic        entry_clk;
    logic [17:0] value;

    assign load = ~rst_n | (push_valid & (write_pointer == POINTER_WIDTH'(index)));

    clock_gate u_clock_gate (
      .clk          (clk),
      .enable       (load),
      .test_enable  (scan_en),
      .gated_clk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= push_entry;
      end
    end

    assign entry[index] = value;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst_n) begin
      // The sender holds a credit for every entry and its update register,
      // and the register keeps a record that meets a full queue
      no_overflow: assert (~push_valid | (count != FULL_COUNT));
      no_underflow: assert (~pop | head_valid);
    end
  end
`endif

endmodule
