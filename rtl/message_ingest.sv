// ============================================================================
// message_ingest.sv   stream pin registers, record decode and update routing
// ============================================================================

module message_ingest #(
  parameter int UPDATE_QUEUE_DEPTH = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              running,
  input  logic [7:0]        init_done,

  input  logic              req_valid,
  // Bits 61:48 of every record are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]       req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              req_ready,

  input  logic              arr_valid,
  // Only the source, port and credit fields of a report are used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       arr_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              arr_ready,

  output logic [7:0]        update_valid,
  output logic [7:0][17:0]  update_entry,
  input  logic [7:0]        update_pop,

  output logic              config_valid,
  output logic [15:0]       config_address,
  output logic [31:0]       config_data
);

  // One credit for each entry of a bank's queue, which holds one entry
  // beyond UPDATE_QUEUE_DEPTH, and one for the bank's update register,
  // which holds a record until the queue has room (bank_pipeline)
  localparam logic [3:0] CREDIT_RESET = 4'(UPDATE_QUEUE_DEPTH + 2);

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic              request_ready_q;
  logic              request_pin_valid;
  logic              request_pin_offered;
  logic [1:0]        request_pin_type;
  logic [47:0]       request_pin_body;

  logic              arrival_ready_q;
  logic              arrival_pin_valid;
  logic              arrival_pin_offered;
  logic [16:0]       arrival_pin_body;

  // Each pin is registered as it is. A transfer is recognized one clock
  // later from the valid and the ready that were on the pins together.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pin_valid   <= 1'b0;
      request_pin_offered <= 1'b0;
      request_pin_type    <= '0;
      request_pin_body    <= '0;
      arrival_pin_valid   <= 1'b0;
      arrival_pin_offered <= 1'b0;
      arrival_pin_body    <= '0;
    end else begin
      request_pin_valid   <= req_valid;
      request_pin_offered <= request_ready_q;
      request_pin_type    <= req_data[63:62];
      request_pin_body    <= req_data[47:0];
      arrival_pin_valid   <= arr_valid;
      arrival_pin_offered <= arrival_ready_q;
      arrival_pin_body    <= {arr_data[28:24], arr_data[19:16], arr_data[7:0]};
    end
  end

  // ==========================================================================
  // Request stream head
  // ==========================================================================

  logic              request_pin_taken;
  logic [1:0]        request_slot_valid;
  logic [1:0]        request_slot_config;
  logic [1:0][47:0]  request_slot_body;

  logic              request_head_valid;
  logic              request_head_config;
  logic [47:0]       request_head_body;
  logic [2:0]        request_bank;
  logic [17:0]       request_entry;

  // Types 00 and 11 are dropped here, after their transfer.
  assign request_pin_taken = request_pin_valid & request_pin_offered & (request_pin_type[1] ^ request_pin_type[0]);

  assign request_head_valid  = request_slot_valid[0] | request_pin_taken;
  assign request_head_config = request_slot_valid[0] ? request_slot_config[0] : request_pin_type[1];
  assign request_head_body   = request_slot_valid[0] ? request_slot_body[0] : request_pin_body;

  assign request_bank  = request_head_body[19:17];
  assign request_entry = {1'b0, request_head_body[16], request_head_body[28:24], request_head_body[10:8], request_head_body[7:0]};

  // ==========================================================================
  // Arrival stream head
  // ==========================================================================

  logic              arrival_pin_taken;
  logic [1:0]        arrival_slot_valid;
  logic [1:0][16:0]  arrival_slot_body;

  logic              arrival_head_valid;
  logic [16:0]       arrival_head_body;
  logic [2:0]        arrival_bank;
  logic [17:0]       arrival_entry;

  assign arrival_pin_taken = arrival_pin_valid & arrival_pin_offered;

  assign arrival_head_valid = arrival_slot_valid[0] | arrival_pin_taken;
  assign arrival_head_body  = arrival_slot_valid[0] ? arrival_slot_body[0] : arrival_pin_body;

  assign arrival_bank  = arrival_head_body[11:9];
  assign arrival_entry = {1'b1, arrival_head_body[8], arrival_head_body[16:12], 3'b000, arrival_head_body[7:0]};

  // ==========================================================================
  // Bank credits and routing
  // ==========================================================================

  logic [7:0][3:0]   credit;
  logic              init_all;

  logic              request_want;
  logic              arrival_want;
  logic              conflict;
  logic              arrival_first;
  logic              request_send;
  logic              arrival_send;
  logic              request_pop;
  logic              arrival_pop;
  logic [7:0]        request_to_bank;
  logic [7:0]        arrival_to_bank;
  logic [7:0]        update_valid_next;

  // A bank's pop comes from a flip-flop in the clock after the bank took the
  // entry, which left the queue at the edge that began that clock, so a
  // send in that clock may use the credit.
  logic [7:0]        credit_free;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      credit_free[bank] = (credit[bank] != 4'd0) | update_pop[bank];
    end
  end

  assign request_want = request_head_valid & ~request_head_config & credit_free[request_bank];
  assign arrival_want = arrival_head_valid & credit_free[arrival_bank];

  // A bank takes one update a clock, so the two streams take turns when
  // they meet at one bank.
  assign conflict     = request_want & arrival_want & (request_bank == arrival_bank);
  assign request_send = request_want & ~(conflict & arrival_first);
  assign arrival_send = arrival_want & ~(conflict & ~arrival_first);

  assign request_pop = request_head_valid & (request_head_config | request_send);
  assign arrival_pop = arrival_send;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      request_to_bank[bank] = request_send & (request_bank == bank[2:0]);
      arrival_to_bank[bank] = arrival_send & (arrival_bank == bank[2:0]);
    end
  end

  assign update_valid_next = request_to_bank | arrival_to_bank;

  // init_done comes from banks across the die, so it is registered on
  // arrival. A credit is taken at the send and given back in the clock after
  // the one that freed the entry: the credits, the pops on their way back,
  // the records in the update register and the entries in the queue always
  // add up to UPDATE_QUEUE_DEPTH + 2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_all      <= 1'b0;
      arrival_first <= 1'b0;
    end else begin
      init_all      <= &init_done;
      arrival_first <= arrival_first ^ conflict;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (!rst_n) begin
        credit[bank] <= CREDIT_RESET;
      end else begin
        credit[bank] <= credit[bank] - {3'b000, update_valid_next[bank]} + {3'b000, update_pop[bank]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (!rst_n) begin
        update_valid[bank] <= 1'b0;
      end else begin
        update_valid[bank] <= update_valid_next[bank];
      end
    end
  end

  // Each bank's update register is written only by a send to the bank, and
  // holds its record until the bank's queue takes it.
  for (genvar bank = 0; bank < 8; bank++) begin : g_update_entry
    logic        entry_clk;
    logic [17:0] value;

    clock_gate u_clock_gate (
      .clk          (clk),
      .enable       (~rst_n | update_valid_next[bank]),
      .test_enable  (scan_en),
      .gated_clk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= arrival_to_bank[bank] ? arrival_entry : request_entry;
      end
    end

    assign update_entry[bank] = value;
  end

  // ==========================================================================
  // Configuration writes
  // ==========================================================================

  logic              config_next;

  assign config_next = request_head_valid & request_head_config;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid   <= 1'b0;
      config_address <= '0;
      config_data    <= '0;
    end else begin
      config_valid <= config_next;
      if (config_next) begin
        config_address <= request_head_body[47:32];
        config_data    <= request_head_body[31:0];
      end
    end
  end

  // ==========================================================================
  // Skid slots and ready
  // ==========================================================================

  // Ready is raised only while the two slots can take every record already
  // offered, counting a transfer at the coming edge whenever ready is high.
  logic [1:0]        request_remaining;
  logic [1:0]        arrival_remaining;

  assign request_remaining = 2'(request_slot_valid[0]) + 2'(request_slot_valid[1]) + 2'(request_pin_taken) - 2'(request_pop);
  assign arrival_remaining = 2'(arrival_slot_valid[0]) + 2'(arrival_slot_valid[1]) + 2'(arrival_pin_taken) - 2'(arrival_pop);

  // Slot 0 holds the oldest record. Slot 1 takes the pin record when slot 0
  // stays and slot 1 is free, or when slot 1 moves down to slot 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_slot_valid  <= '0;
      request_slot_config <= '0;
      request_slot_body   <= '0;
    end else begin
      if (!request_slot_valid[0] || request_pop) begin
        request_slot_config[0] <= request_slot_valid[1] ? request_slot_config[1] : request_pin_type[1];
        request_slot_body[0]   <= request_slot_valid[1] ? request_slot_body[1] : request_pin_body;
      end
      if (request_slot_valid[1] == request_pop) begin
        request_slot_config[1] <= request_pin_type[1];
        request_slot_body[1]   <= request_pin_body;
      end
      request_slot_valid[0] <= request_remaining != 2'd0;
      request_slot_valid[1] <= request_remaining == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_slot_valid <= '0;
      arrival_slot_body  <= '0;
    end else begin
      if (!arrival_slot_valid[0] || arrival_pop) begin
        arrival_slot_body[0] <= arrival_slot_valid[1] ? arrival_slot_body[1] : arrival_pin_body;
      end
      if (arrival_slot_valid[1] == arrival_pop) begin
        arrival_slot_body[1] <= arrival_pin_body;
      end
      arrival_slot_valid[0] <= arrival_remaining != 2'd0;
      arrival_slot_valid[1] <= arrival_remaining == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_ready_q <= 1'b0;
      arrival_ready_q <= 1'b0;
    end else begin
      request_ready_q <= init_all & ((request_remaining == 2'd0) | ((request_remaining == 2'd1) & ~request_ready_q));
      arrival_ready_q <= init_all & ((arrival_remaining == 2'd0) | ((arrival_remaining == 2'd1) & ~arrival_ready_q));
    end
  end

  assign req_ready = request_ready_q & running;
  assign arr_ready = arrival_ready_q & running;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_request_slot_room: assert (!(request_slot_valid[1] && !request_pop && request_pin_taken));
      a_arrival_slot_room: assert (!(arrival_slot_valid[1] && !arrival_pop && arrival_pin_taken));
      for (int bank = 0; bank < 8; bank++) begin
        a_credit_held: assert (!(update_valid_next[bank] && credit[bank] == 4'd0 && !update_pop[bank]));
        a_credit_bound: assert (credit[bank] <= CREDIT_RESET);
      end
    end
  end

endmodule
