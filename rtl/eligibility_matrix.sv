// ============================================================================
// eligibility_matrix.sv   pair eligibility bits and grant-done bookkeeping
// ============================================================================

module eligibility_matrix (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [7:0]         elig_valid,
  input  logic [7:0][5:0]    elig_row,
  input  logic [7:0]         elig_value,
  input  logic [7:0]         elig_done,
  input  logic [15:0]        match_valid,
  input  logic [15:0][4:0]   match_source,
  output logic [15:0][31:0]  eligible
);

  // ==========================================================================
  // Message input registers
  // ==========================================================================

  logic [7:0]          message_valid;
  logic [7:0][5:0]     message_row;
  logic [7:0]          message_value;
  logic [7:0]          message_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_valid <= '0;
      message_row   <= '0;
      message_value <= '0;
      message_done  <= '0;
    end else begin
      message_valid <= elig_valid;
      message_row   <= elig_row;
      message_value <= elig_value;
      message_done  <= elig_done;
    end
  end

  // ==========================================================================
  // Messages by port
  // ==========================================================================

  logic [15:0]         port_message;
  logic [15:0][4:0]    port_message_source;
  logic [15:0]         port_message_value;
  logic [15:0]         port_message_done;

  // Bank b owns ports 2b and 2b+1, and row bit 5 is port bit 0.
  for (genvar port = 0; port < 16; port++) begin : g_port
    assign port_message[port]        = message_valid[port / 2] && message_row[port / 2][5] == 1'(port % 2);
    assign port_message_source[port] = message_row[port / 2][4:0];
    assign port_message_value[port]  = message_value[port / 2];
    assign port_message_done[port]   = message_done[port / 2];
  end

  // ==========================================================================
  // Grant-done wait
  // ==========================================================================

  // The bank returns each grant-done before the port's next match is
  // presented. One wait register a port therefore covers all its pairs.
  logic [15:0]         waiting;
  logic [15:0][4:0]    wait_source;

  for (genvar port = 0; port < 16; port++) begin : g_wait
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting[port]     <= 1'b0;
        wait_source[port] <= '0;
      end else if (match_valid[port]) begin
        waiting[port]     <= 1'b1;
        wait_source[port] <= match_source[port];
      end else if (port_message[port] && port_message_done[port]) begin
        waiting[port]     <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Eligibility bits
  // ==========================================================================

  logic [15:0]         message_taken;
  logic [15:0][31:0]   clear;
  logic [15:0][31:0]   update;

  // A waiting pair takes only its grant-done, and a clear wins over a
  // message in the same c0.
  for (genvar port = 0; port < 16; port++) begin : g_bit
    assign message_taken[port] = port_message[port]
                                 && (port_message_done[port] || !(waiting[port] && wait_source[port] == port_message_source[port]));

    for (genvar source = 0; source < 32; source++) begin : g_source
      assign clear[port][source]  = match_valid[port] && match_source[port] == 5'(source);
      assign update[port][source] = message_taken[port] && port_message_source[port] == 5'(source);

      always_ff @(posedge clk) begin
        if (!rst_n || clear[port][source]) begin
          eligible[port][source] <= 1'b0;
        end else if (update[port][source]) begin
          eligible[port][source] <= port_message_value[port];
        end
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Grant-done only for the awaited pair, and before the next match
  for (genvar port = 0; port < 16; port++) begin : g_port_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(port_message[port] && port_message_done[port])
                || (waiting[port] && wait_source[port] == port_message_source[port]));
        assert (!(match_valid[port] && waiting[port]));
      end
    end
  end

endmodule
