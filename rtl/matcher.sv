// ============================================================================
// matcher.sv   grant cycle timer and three-iteration port matcher
// ============================================================================

module matcher (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [7:0]         init_done,
  input  logic [15:0][31:0]  eligible,
  input  logic [15:0]        pause,
  input  logic [15:0]        token_one,
  input  logic [15:0]        token_two,
  input  logic               packer_room,
  output logic [2:0]         phase,
  output logic               cycle_active,
  output logic [15:0]        match_valid,
  output logic [15:0][4:0]   match_source,
  output logic [13:0]        match_sequence
);

  // ==========================================================================
  // Cycle timer
  // ==========================================================================

  logic                accept_first;
  logic                accept_second;
  logic                cycle_end;
  logic                start_next;
  logic                first_active;

  assign accept_first  = phase == 3'd1;
  assign accept_second = phase == 3'd3;
  assign cycle_end     = phase == 3'd5;
  assign start_next    = packer_room && (&init_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else if (cycle_end) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // The sequence number resets to all ones so that the first active cycle
  // presents number 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_active   <= 1'b0;
      match_sequence <= '1;
    end else if (cycle_end) begin
      cycle_active   <= start_next;
      match_sequence <= match_sequence + {13'd0, cycle_active};
    end
  end

  // c0 of an active cycle has a flip-flop of its own, which keeps the phase
  // decode out of the first grant phase.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_active <= 1'b0;
    end else begin
      first_active <= cycle_end && start_next;
    end
  end

  // ==========================================================================
  // Port qualification
  // ==========================================================================

  logic [15:0]         pause_pin;
  logic [15:0]         port_matched;
  logic [15:0]         port_accepted;
  logic [15:0]         needs_two;
  logic [15:0]         port_ok;
  logic [15:0]         port_ok_held;
  logic [15:0]         later_enable;
  logic [15:0]         request_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pause_pin <= '0;
    end else begin
      pause_pin <= pause;
    end
  end

  // Ports matched in the cycle that just ended
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      needs_two <= '0;
    end else if (cycle_end) begin
      needs_two <= port_matched | port_accepted;
    end
  end

  assign port_ok = {16{first_active}} & ~pause_pin & ((needs_two & token_two) | (~needs_two & token_one));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ok_held <= '0;
    end else if (phase == 3'd0) begin
      port_ok_held <= port_ok;
    end
  end

  // Ports still open for c2 and c4, registered in the accept phase before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      later_enable <= '0;
    end else if (accept_first || accept_second) begin
      later_enable <= port_ok_held & ~port_matched & ~port_accepted;
    end else begin
      later_enable <= '0;
    end
  end

  assign request_enable = port_ok | later_enable;

  // ==========================================================================
  // Grant phase
  // ==========================================================================

  logic [31:0]         source_matched;
  logic [15:0]         last_valid;
  logic [15:0][31:0]   last_pair;
  logic [15:0][31:0]   request;
  logic [15:0][4:0]    port_pointer;
  logic [15:0][31:0]   grant_next;
  logic [15:0][31:0]   grant;

  // The matrix clears a matched bit only at the end of c0. Each port's last
  // match is therefore masked here for the whole of the next cycle.
  for (genvar port = 0; port < 16; port++) begin : g_grant
    for (genvar source = 0; source < 32; source++) begin : g_source
      assign last_pair[port][source] = last_valid[port] && match_source[port] == 5'(source);
    end

    assign request[port] = eligible[port] & ~last_pair[port] & ~source_matched & {32{request_enable[port]}};

    grant_arbiter u_grant_arbiter (
      .request  (request[port]),
      .pointer  (port_pointer[port]),
      .grant    (grant_next[port])
    );
  end

  // request_enable is low in the accept phases, which clears the grants
  // after each of them and leaves the accept side without a phase qualifier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
    end else begin
      grant <= grant_next;
    end
  end

  // ==========================================================================
  // Accept phase
  // ==========================================================================

  logic [31:0][15:0]   offer;
  logic [31:0]         source_granted;
  logic [31:0][3:0]    source_pointer;
  logic [31:0][15:0]   accept;
  logic [15:0][31:0]   accept_by_port;
  logic [15:0][4:0]    granted_source;
  logic [15:0][4:0]    beyond_source;
  logic [31:0][3:0]    beyond_port;

  // One-hot to index encoders. A one-hot vector rotated up by one position
  // encodes to the index one beyond, which is the next pointer.
  function automatic logic [4:0] source_index(input logic [31:0] onehot);
    source_index[0] = |(onehot & 32'haaaa_aaaa);
    source_index[1] = |(onehot & 32'hcccc_cccc);
    source_index[2] = |(onehot & 32'hf0f0_f0f0);
    source_index[3] = |(onehot & 32'hff00_ff00);
    source_index[4] = |(onehot & 32'hffff_0000);
  endfunction

  function automatic logic [3:0] port_index(input logic [15:0] onehot);
    port_index[0] = |(onehot & 16'haaaa);
    port_index[1] = |(onehot & 16'hcccc);
    port_index[2] = |(onehot & 16'hf0f0);
    port_index[3] = |(onehot & 16'hff00);
  endfunction

  // Transpose of the grants, and of the accepts back to the ports
  for (genvar source = 0; source < 32; source++) begin : g_accept
    for (genvar port = 0; port < 16; port++) begin : g_port
      assign offer[source][port]          = grant[port][source];
      assign accept_by_port[port][source] = accept[source][port];
    end

    assign source_granted[source] = |offer[source];

    accept_arbiter u_accept_arbiter (
      .request  (offer[source]),
      .pointer  (source_pointer[source]),
      .accept   (accept[source])
    );

    assign beyond_port[source] = port_index({accept[source][14:0], accept[source][15]});
  end

  // Granted source and the pointer one beyond it come from the grant
  // register, alongside the accept arbiters.
  for (genvar port = 0; port < 16; port++) begin : g_accepted
    assign port_accepted[port]  = |accept_by_port[port];
    assign granted_source[port] = source_index(grant[port]);
    assign beyond_source[port]  = source_index({grant[port][30:0], grant[port][31]});
  end

  // ==========================================================================
  // Matched masks and final matches
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_matched   <= '0;
      source_matched <= '0;
      match_valid    <= '0;
    end else if (cycle_end) begin
      port_matched   <= '0;
      source_matched <= '0;
      match_valid    <= port_matched | port_accepted;
    end else begin
      port_matched   <= port_matched | port_accepted;
      source_matched <= source_matched | source_granted;
      match_valid    <= '0;
    end
  end

  // Last matches, kept through idle cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= '0;
    end else if (cycle_end && cycle_active) begin
      last_valid <= port_matched | port_accepted;
    end
  end

  // A matched port stops requesting. match_source can therefore take the new
  // source at once and still mask the last match of every unmatched port.
  for (genvar port = 0; port < 16; port++) begin : g_port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        match_source[port] <= '0;
      end else if (port_accepted[port]) begin
        match_source[port] <= granted_source[port];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_pointer[port] <= '0;
      end else if (accept_first && port_accepted[port]) begin
        port_pointer[port] <= beyond_source[port];
      end
    end
  end

  for (genvar source = 0; source < 32; source++) begin : g_source
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        source_pointer[source] <= '0;
      end else if (accept_first && source_granted[source]) begin
        source_pointer[source] <= beyond_port[source];
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic                check_run;
  logic [2:0]          check_phase;
  logic                check_active;
  logic                check_start;
  logic [15:0]         check_valid;
  logic [15:0][4:0]    check_source;

  // History of the last clock and the last c0, for the checks alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_run    <= 1'b0;
      check_phase  <= 3'd0;
      check_active <= 1'b0;
      check_start  <= 1'b0;
      check_valid  <= '0;
      check_source <= '0;
    end else begin
      check_run    <= 1'b1;
      check_phase  <= phase;
      check_active <= cycle_active;
      check_start  <= cycle_end && cycle_active && start_next;
      if (phase == 3'd0) begin
        check_valid  <= match_valid;
        check_source <= match_source;
      end
    end
  end

  // Six clocks a cycle, activity changes only between cycles, and a cycle
  // follows at once while the packer has room
  always_ff @(posedge clk) begin
    if (rst_n && check_run) begin
      cycle_length: assert (phase == (check_phase == 3'd5 ? 3'd0 : check_phase + 3'd1));
      phase_range: assert (phase <= 3'd5);
      cycle_whole: assert (check_phase == 3'd5 || cycle_active == check_active);
      cycle_follows: assert (!check_start || cycle_active);
      match_in_c0: assert (match_valid == '0 || phase == 3'd0);
    end
  end

  // One grant and one accept a port, and no pair in two cycles running
  for (genvar port = 0; port < 16; port++) begin : g_port_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        one_grant: assert ((grant[port] & (grant[port] - 32'd1)) == '0);
        one_accept_per_port: assert ((accept_by_port[port] & (accept_by_port[port] - 32'd1)) == '0);
        pair_rest: assert (!(match_valid[port] && check_valid[port] && match_source[port] == check_source[port]));
      end
    end
  end

  // One accept a source, and a matched source gets no grant
  for (genvar source = 0; source < 32; source++) begin : g_source_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        one_accept: assert ((accept[source] & (accept[source] - 16'd1)) == '0);
        matched_not_granted: assert (!(source_matched[source] && source_granted[source]));
      end
    end
  end

  // No source matched to two ports in one cycle
  for (genvar port = 0; port < 15; port++) begin : g_pair_check
    for (genvar other = port + 1; other < 16; other++) begin : g_other
      always_ff @(posedge clk) begin
        if (rst_n) begin
          single_match: assert (!(match_valid[port] && match_valid[other] && match_source[port] == match_source[other]));
        end
      end
    end
  end

endmodule
