// ============================================================================
// grant_packer.sv   record buffer, beat compaction and grant stream
// ============================================================================

module grant_packer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              running,
  input  logic              scan_en,

  input  logic [2:0]        phase,
  input  logic              cycle_active,

  input  logic [7:0]        record_valid,
  input  logic [7:0][11:0]  record,
  input  logic [13:0]       match_sequence,
  input  logic [4:0]        chip_id,

  output logic              packer_room,

  output logic              grant_valid,
  output logic [255:0]      grant_data,
  input  logic              grant_ready
);

  // Positions 0 to 7 are the beat on grant_data, and positions 8 to 47 queue
  // behind it. Records of three grant cycles can be committed before the
  // first of them is sent, hence 48 positions.
  localparam int LANES     = 8;
  localparam int POSITIONS = 48;
  localparam int ROOM      = POSITIONS - 16;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [7:0]        captured_valid;
  logic [7:0][11:0]  captured_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_valid  <= '0;
      captured_record <= '0;
    end else begin
      captured_valid  <= record_valid;
      captured_record <= record;
    end
  end

  // ==========================================================================
  // Write position
  // ==========================================================================

  logic [5:0]        tail;
  logic [5:0]        write_base;
  logic [3:0]        write_count;
  logic [1:0]        pair_count [4];
  logic [2:0]        quad_count [2];
  logic [7:0][2:0]   prefix;
  logic [6:0]        write_end;
  logic [6:0]        write_limit;

  // prefix count of the captured records, as a tree
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_count[pair] = {1'b0, captured_valid[2*pair]} + {1'b0, captured_valid[2*pair+1]};
    end
    quad_count[0] = {1'b0, pair_count[0]} + {1'b0, pair_count[1]};
    quad_count[1] = {1'b0, pair_count[2]} + {1'b0, pair_count[3]};

    prefix[0]   = 3'd0;
    prefix[1]   = {2'b00, captured_valid[0]};
    prefix[2]   = {1'b0, pair_count[0]};
    prefix[3]   = {1'b0, pair_count[0]} + {2'b00, captured_valid[2]};
    prefix[4]   = quad_count[0];
    prefix[5]   = quad_count[0] + {2'b00, captured_valid[4]};
    prefix[6]   = quad_count[0] + {1'b0, pair_count[2]};
    prefix[7]   = quad_count[0] + {1'b0, pair_count[2]} + {2'b00, captured_valid[6]};
    write_count = {1'b0, quad_count[0]} + {1'b0, quad_count[1]};
  end

  // A held beat is never topped up, so records queue from position 8 then.
  always_comb begin
    if (tail == 6'd0) begin
      write_base = 6'd0;
    end else if (tail < 6'd8) begin
      write_base = 6'd8;
    end else begin
      write_base = tail;
    end
  end

  assign write_limit = {1'b0, write_base} + {3'b000, write_count};
  assign write_end   = (write_count == 4'd0) ? {1'b0, tail} : write_limit;

  // ==========================================================================
  // Lane words
  // ==========================================================================

  logic [7:0]        lane_select [LANES];
  logic [7:0][11:0]  lane_record;
  logic [7:0][31:0]  lane_word;

  // lane of each record, rotated to the first free lane
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_select[lane][bank] = captured_valid[bank] & (prefix[bank] + write_base[2:0] == lane[2:0]);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_record[lane] = '0;
      for (int bank = 0; bank < 8; bank++) begin
        if (lane_select[lane][bank]) begin
          lane_record[lane] = lane_record[lane] | captured_record[bank];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_word[lane] = {1'b1, lane_record[lane], chip_id, match_sequence};
    end
  end

  // ==========================================================================
  // Buffer
  // ==========================================================================

  logic                  grant_valid_q;
  logic                  beat_taken;
  logic [POSITIONS-1:0]  write_hit;
  logic [POSITIONS-1:0]  shift_take;
  logic [POSITIONS-1:0]  write_take;
  logic [POSITIONS-1:0]  entry_enable;
  logic [POSITIONS-1:0]  entry_clock;
  logic [31:0]           entry_word [POSITIONS];
  logic [31:0]           entry_next [POSITIONS];

  assign beat_taken = grant_valid & grant_ready & rst_n;

  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      write_hit[position] = (position[6:0] >= {1'b0, write_base}) & (position[6:0] < write_limit);
    end
  end

  // When the beat is taken, every position takes the one a row above it.
  // Both terms are low in reset, so the forced enable loads zeros.
  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      if (position < POSITIONS - LANES) begin
        shift_take[position] = beat_taken & ~write_hit[position + LANES];
        write_take[position] = rst_n & ~shift_take[position];
        entry_next[position] = ({32{shift_take[position]}} & entry_word[position + LANES]) | ({32{write_take[position]}} & lane_word[position % LANES]);
      end else begin
        shift_take[position] = beat_taken;
        write_take[position] = rst_n & ~beat_taken;
        entry_next[position] = {32{write_take[position]}} & lane_word[position % LANES];
      end
      entry_enable[position] = ~rst_n | ((position[6:0] < write_end) & (write_hit[position] | beat_taken));
    end
  end

  for (genvar position = 0; position < POSITIONS; position++) begin : g_entry
    clock_gate u_entry_gate (
      .clk          (clk),
      .enable       (entry_enable[position]),
      .test_enable  (scan_en),
      .gated_clk    (entry_clock[position])
    );

    logic [31:0] word;

    always_ff @(posedge entry_clock[position]) begin
      word <= entry_next[position];
    end

    assign entry_word[position] = word;
  end

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  logic [5:0]        tail_if_taken;
  logic [5:0]        tail_next;

  assign tail_if_taken = (write_end > 7'd8) ? write_end[5:0] - 6'd8 : 6'd0;
  assign tail_next     = beat_taken ? tail_if_taken : write_end[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail          <= '0;
      grant_valid_q <= 1'b0;
    end else begin
      tail          <= tail_next;
      grant_valid_q <= tail_next != 6'd0;
    end
  end

  // ==========================================================================
  // Room for the next grant cycle
  // ==========================================================================

  logic              previous_active;
  logic [5:0]        pending;
  logic [5:0]        used_if_held;
  logic [5:0]        used_if_taken;
  logic              room_if_held;
  logic              room_if_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_active <= 1'b0;
    end else if (phase == 3'd5) begin
      previous_active <= cycle_active;
    end
  end

  // Records not yet written, per cycle: 16 until the even half is written at
  // the end of c4, 8 until the odd half is written at the end of c5.
  always_comb begin
    pending = cycle_active ? 6'd16 : 6'd0;
    if (previous_active) begin
      if (phase <= 3'd3) begin
        pending = pending + 6'd16;
      end else if (phase == 3'd4) begin
        pending = pending + 6'd8;
      end
    end
  end

  // A beat that holds any word counts as eight positions.
  always_comb begin
    if (write_end == 7'd0) begin
      used_if_held = 6'd0;
    end else if (write_end < 7'd8) begin
      used_if_held = 6'd8;
    end else begin
      used_if_held = write_end[5:0];
    end

    if (tail_if_taken == 6'd0) begin
      used_if_taken = 6'd0;
    end else if (tail_if_taken < 6'd8) begin
      used_if_taken = 6'd8;
    end else begin
      used_if_taken = tail_if_taken;
    end
  end

  assign room_if_held  = {1'b0, used_if_held} + {1'b0, pending} <= 7'(ROOM);
  assign room_if_taken = {1'b0, used_if_taken} + {1'b0, pending} <= 7'(ROOM);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packer_room <= 1'b0;
    end else begin
      packer_room <= beat_taken ? room_if_taken : room_if_held;
    end
  end

  // ==========================================================================
  // Grant stream
  // ==========================================================================

  assign grant_valid = grant_valid_q & running;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign grant_data[32*lane+31 -: 32] = entry_word[lane];
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [3:0]        ready_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_run <= '0;
    end else if (!grant_ready) begin
      ready_run <= '0;
    end else if (ready_run != 4'd12) begin
      ready_run <= ready_run + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (write_count != 4'd0) begin
        a_no_overflow: assert (write_end <= 7'(POSITIONS));
      end

      if (captured_valid != 8'd0) begin
        a_record_window: assert (previous_active && (phase == 3'd4 || phase == 3'd5));
      end

      a_valid_lane_zero: assert (grant_valid_q == entry_word[0][31]);
      for (int lane = 1; lane < LANES; lane++) begin
        a_lanes_from_zero: assert (!entry_word[lane][31] || entry_word[lane-1][31]);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        a_empty_lane_zero: assert (entry_word[lane][31] || entry_word[lane] == 32'd0);
      end

      // After 12 clocks of grant_ready high the queue behind the beat is
      // empty, so a record spends one clock in the input register and one
      // in the beat.
      if (ready_run == 4'd12 && grant_ready) begin
        a_two_clock_wait: assert (tail_next <= 6'd8);
      end

      // The matcher samples the room in c5, so full rate needs it there
      if (ready_run == 4'd12 && phase == 3'd5) begin
        a_full_rate_room: assert (packer_room);
      end
    end
  end

endmodule
