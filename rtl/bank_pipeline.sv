// ============================================================================
// bank_pipeline.sv   one bank of two ports, counters and grants
// ============================================================================

module bank_pipeline #(
  parameter int BANK               = 0,
  parameter int UPDATE_QUEUE_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [2:0]       phase,

  input  logic             update_valid,
  input  logic [17:0]      update_entry,
  output logic             update_pop,

  input  logic [1:0]       match_valid,
  input  logic [1:0][4:0]  match_source,
  input  logic [1:0][15:0] port_cap,
  input  logic [1:0]       cap_write,
  input  logic [5:0][7:0]  class_quantum,

  output logic             elig_valid,
  output logic [5:0]       elig_row,
  output logic             elig_value,
  output logic             elig_done,

  output logic             record_valid,
  output logic [11:0]      record,
  output logic [1:0]       refund,
  output logic             init_done
);

  localparam logic [2:0] BANK_NUMBER = 3'(BANK);

  // ==========================================================================
  // Match register
  // ==========================================================================

  logic [1:0]        match_held;
  logic [1:0][4:0]   source_held;

  // Matches are presented in c0 alone and are used in c1 and c2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_held  <= '0;
      source_held <= '0;
    end else if (phase == 3'd0) begin
      match_held  <= match_valid;
      source_held <= match_source;
    end
  end

  // ==========================================================================
  // Memory initialization
  // ==========================================================================

  logic [5:0]        init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row  <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_row  <= init_row + 6'd1;
      init_done <= (init_row == 6'd63);
    end
  end

  // ==========================================================================
  // Update queue
  // ==========================================================================

  // The queue holds one entry beyond UPDATE_QUEUE_DEPTH, and the ingest's
  // update register for this bank serves as one more: it is written only
  // when the ingest sends to this bank, and a record that meets a full queue
  // waits there until the queue has room. A record leaves the queue three edges after
  // its send at the earliest, and in those clocks the bank would have taken
  // two updates at its rate, so the two hold the updates in transit and the
  // bank absorbs UPDATE_QUEUE_DEPTH updates beyond its rate. The ingest
  // gives the bank UPDATE_QUEUE_DEPTH + 2 credits.
  localparam int QUEUE_ENTRIES = UPDATE_QUEUE_DEPTH + 1;

  logic              queue_valid;
  logic              queue_full;
  logic [17:0]       queue_entry;
  logic              queue_pop;
  logic              queue_push;
  logic              update_held;

  assign queue_push = (update_valid | update_held) & ~queue_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_held <= 1'b0;
    end else begin
      update_held <= (update_valid | update_held) & ~queue_push;
    end
  end

  update_queue #(
    .ENTRIES     (QUEUE_ENTRIES)
  ) u_update_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push_valid  (queue_push),
    .push_entry  (update_entry),
    .pop         (queue_pop),
    .head_valid  (queue_valid),
    .head_full   (queue_full),
    .head_entry  (queue_entry)
  );

  // ==========================================================================
  // Operation slots
  // ==========================================================================

  logic              even_slot;
  logic              odd_slot;
  logic              update_slot;
  logic              take_grant;
  logic              take_pass;
  logic              take_queue;

  logic [6:0]        pass_left;
  logic [5:0]        pass_row;
  logic              pass_active;
  logic              pass_turn;

  logic [5:0]        read_row;
  logic              read_request;
  logic              read_credit;

  assign even_slot   = init_done & (phase == 3'd1);
  assign odd_slot    = init_done & (phase == 3'd2);
  assign update_slot = init_done & (phase == 3'd3 | phase == 3'd4 | phase == 3'd5 | phase == 3'd0);

  // Update slots alternate between the queue and the cap pass when both wait
  assign take_grant  = (even_slot & match_held[0]) | (odd_slot & match_held[1]);
  assign take_pass   = update_slot & pass_active & (~queue_valid | pass_turn);
  assign take_queue  = update_slot & queue_valid & ~take_pass;
  assign queue_pop   = take_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_turn <= 1'b0;
    end else if (take_pass | take_queue) begin
      pass_turn <= take_queue;
    end
  end

  // The pop leaves the bank in a flip-flop one clock after the take; the
  // ingest can send on the freed entry in that clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_pop <= 1'b0;
    end else begin
      update_pop <= take_queue;
    end
  end

  assign read_row = even_slot ? {1'b0, source_held[0]} :
                    odd_slot  ? {1'b1, source_held[1]} :
                    take_pass ? pass_row :
                                queue_entry[16:11];

  assign read_request = take_grant | (take_queue & ~queue_entry[17]);
  assign read_credit  = take_grant | (take_queue & queue_entry[17]) | take_pass;

  // ==========================================================================
  // Cap pass
  // ==========================================================================

  // One pass walks the 64 rows of both ports in turn. A cap write to either
  // port gives it 64 more steps from the row it has reached, so every row
  // of the bank is checked against the caps in force within 64 steps of the
  // last write, however often either port is written.
  assign pass_active = (pass_left != 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_left <= '0;
    end else if (cap_write != 2'b00) begin
      pass_left <= 7'd64;
    end else if (take_pass) begin
      pass_left <= pass_left - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_row <= '0;
    end else if (take_pass) begin
      pass_row <= pass_row + 6'd1;
    end
  end

  // ==========================================================================
  // Execute stage registers
  // ==========================================================================

  logic              op_grant;
  logic              op_request;
  logic              op_arrival;
  logic              op_pass;
  logic [5:0]        op_row;
  logic [2:0]        op_class;
  logic [7:0]        op_credits;
  logic [15:0]       op_cap;
  logic              op_flag_match;

  logic              request_forward;
  logic              credit_forward;
  logic [63:0]       request_written;
  logic [63:0]       credit_written;

  logic              request_write;
  logic              credit_write;
  logic              request_write_early;
  logic              credit_write_early;
  logic [5:0]        write_row;
  logic [63:0]       request_write_data;
  logic [63:0]       credit_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_grant      <= 1'b0;
      op_request    <= 1'b0;
      op_arrival    <= 1'b0;
      op_pass       <= 1'b0;
      op_row        <= '0;
      op_class      <= '0;
      op_credits    <= '0;
      op_cap        <= '0;
      op_flag_match <= 1'b0;
    end else begin
      op_grant      <= take_grant;
      op_request    <= take_queue & ~queue_entry[17];
      op_arrival    <= take_queue & queue_entry[17];
      op_pass       <= take_pass;
      op_row        <= read_row;
      op_class      <= queue_entry[10:8];
      op_credits    <= queue_entry[7:0];
      op_cap        <= port_cap[read_row[5]];
      op_flag_match <= (read_row == op_row);
    end
  end

  // A row read at the edge that writes it returns stale data, so the
  // written data is taken from these registers in the next clock instead.
  // During initialization they are selected and hold zeros, which makes the
  // write data zero without a gate on the read data path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_forward <= 1'b1;
      credit_forward  <= 1'b1;
      request_written <= '0;
      credit_written  <= '0;
    end else begin
      request_forward <= ~init_done | (read_request & request_write & (read_row == write_row));
      credit_forward  <= ~init_done | (read_credit & credit_write & (read_row == write_row));
      request_written <= request_write_data;
      credit_written  <= credit_write_data;
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [63:0]       request_read_data;
  logic [63:0]       credit_read_data;

  // Write gate enables: a superset of each write enable from flip-flops of
  // this stage alone. A grant's write follows op_grant, and grant_ok only
  // narrows it, so the grant check stays off the gates' enable paths.
  assign request_write_early = ~init_done | op_request | op_grant;
  assign credit_write_early  = ~init_done | op_arrival | op_grant;

  bank_memory u_request_memory (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_enable        (read_request),
    .read_address       (read_row),
    .read_data          (request_read_data),
    .write_enable       (request_write),
    .write_gate_enable  (request_write_early),
    .write_address      (write_row),
    .write_data         (request_write_data)
  );

  bank_memory u_credit_memory (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_enable        (read_credit),
    .read_address       (read_row),
    .read_data          (credit_read_data),
    .write_enable       (credit_write),
    .write_gate_enable  (credit_write_early),
    .write_address      (write_row),
    .write_data         (credit_write_data)
  );

  // ==========================================================================
  // Row fields
  // ==========================================================================

  logic [63:0]       request_row;
  logic [63:0]       credit_row;
  logic [7:0][7:0]   counter;
  logic [15:0]       outstanding;
  logic [5:0][7:0]   deficit;

  assign request_row = request_forward ? request_written : request_read_data;
  assign credit_row  = credit_forward ? credit_written : credit_read_data;

  assign counter     = request_row;
  assign outstanding = credit_row[15:0];
  assign deficit     = credit_row[63:16];

  // ==========================================================================
  // Grant check and class choice
  // ==========================================================================

  logic [7:0]        requesting;
  logic [7:0]        above_one;
  logic [5:0]        deficit_left;
  logic              has_pending;
  logic              below;
  logic              grant_ok;

  for (genvar class_index = 0; class_index < 8; class_index++) begin : g_class
    assign requesting[class_index] = |counter[class_index];
    assign above_one[class_index]  = |counter[class_index][7:1];
  end

  for (genvar drr_index = 0; drr_index < 6; drr_index++) begin : g_deficit
    assign deficit_left[drr_index] = |deficit[drr_index];
  end

  assign has_pending = |requesting;
  assign below       = outstanding < op_cap;
  assign grant_ok    = op_grant & has_pending & below;

  // Deficit round robin over classes 2 to 7
  logic [5:0]        drr_ready;
  logic              drr_refill;
  logic [5:0]        ready_lower;
  logic [5:0]        request_lower;
  logic [5:0]        drr_pick;
  logic              strict;
  logic [7:0]        choice;
  logic [2:0]        class_code;

  assign drr_ready  = requesting[7:2] & deficit_left;
  assign drr_refill = (drr_ready == 6'd0);

  // Lowest set bit of both candidate sets, chosen between at the end
  assign ready_lower[0]   = 1'b0;
  assign request_lower[0] = 1'b0;
  for (genvar drr_index = 1; drr_index < 6; drr_index++) begin : g_lower
    assign ready_lower[drr_index]   = ready_lower[drr_index-1] | drr_ready[drr_index-1];
    assign request_lower[drr_index] = request_lower[drr_index-1] | requesting[drr_index+1];
  end

  assign drr_pick = drr_refill ? (requesting[7:2] & ~request_lower) : (drr_ready & ~ready_lower);

  assign strict      = requesting[0] | requesting[1];
  assign choice[0]   = requesting[0];
  assign choice[1]   = ~requesting[0] & requesting[1];
  assign choice[7:2] = strict ? 6'd0 : drr_pick;

  always_comb begin
    class_code = '0;
    for (int class_index = 0; class_index < 8; class_index++) begin
      class_code = class_code | ({3{choice[class_index]}} & 3'(class_index));
    end
  end

  // ==========================================================================
  // Request memory update
  // ==========================================================================

  logic [8:0]        request_sum;
  logic [7:0]        request_total;
  logic [7:0][7:0]   counter_next;

  // Credits saturate at 255
  assign request_sum   = {1'b0, counter[op_class]} + {1'b0, op_credits};
  assign request_total = request_sum[8] ? 8'hff : request_sum[7:0];

  for (genvar class_index = 0; class_index < 8; class_index++) begin : g_counter
    assign counter_next[class_index] =
      (op_grant & choice[class_index])             ? counter[class_index] - 8'd1 :
      (op_request & (op_class == 3'(class_index))) ? request_total :
                                                     counter[class_index];
  end

  // ==========================================================================
  // Credit memory update
  // ==========================================================================

  logic [16:0]       arrival_difference;
  logic [15:0]       arrival_remaining;
  logic [16:0]       arrival_limit;
  logic              arrival_cleared;
  logic              below_after_arrival;
  logic [15:0]       outstanding_next;
  logic [5:0][7:0]   quantum_full;
  logic [5:0][7:0]   quantum_less_one;
  logic [5:0][7:0]   deficit_next;

  // Arrivals beyond the outstanding count are ignored
  assign arrival_difference = {1'b0, outstanding} - {9'd0, op_credits};
  assign arrival_remaining  = arrival_difference[16] ? 16'd0 : arrival_difference[15:0];

  // The cap test after an arrival compares the read count once, against a
  // bound formed from registers, instead of following the subtraction.
  assign arrival_limit       = {1'b0, op_cap} + {9'd0, op_credits};
  assign arrival_cleared     = outstanding <= {8'd0, op_credits};
  assign below_after_arrival = arrival_cleared ? (op_cap != 16'd0) : ({1'b0, outstanding} < arrival_limit);

  // The cap check keeps the count below 65535, so the increment never wraps
  assign outstanding_next = op_grant ? outstanding + 16'd1 : arrival_remaining;

  // A quantum of 0 acts as 1
  for (genvar drr_index = 0; drr_index < 6; drr_index++) begin : g_quantum
    assign quantum_full[drr_index]     = (class_quantum[drr_index] == 8'd0) ? 8'd1 : class_quantum[drr_index];
    assign quantum_less_one[drr_index] = quantum_full[drr_index] - 8'd1;
  end

  for (genvar drr_index = 0; drr_index < 6; drr_index++) begin : g_deficit_next
    logic       pick;
    logic [7:0] refilled;
    logic [7:0] decremented;

    assign pick        = choice[drr_index+2];
    assign refilled    = ~requesting[drr_index+2] ? 8'd0 :
                         pick                     ? quantum_less_one[drr_index] :
                                                    quantum_full[drr_index];
    assign decremented = pick ? deficit[drr_index] - 8'd1 : deficit[drr_index];

    assign deficit_next[drr_index] = (~op_grant | strict) ? deficit[drr_index] :
                                     drr_refill           ? refilled :
                                                            decremented;
  end

  // ==========================================================================
  // Write port
  // ==========================================================================

  assign request_write = ~init_done | op_request | grant_ok;
  assign credit_write  = ~init_done | op_arrival | grant_ok;
  assign write_row     = init_done ? op_row : init_row;

  assign request_write_data = counter_next;
  assign credit_write_data  = {deficit_next, outstanding_next};

  // ==========================================================================
  // Eligibility
  // ==========================================================================

  logic [63:0]       has_request;
  logic [63:0]       below_cap;
  logic              flag_has_write;
  logic              flag_below_write;
  logic [5:0]        flag_row;
  logic              flag_has;
  logic              flag_below;
  logic              has_request_row;
  logic              below_cap_row;

  logic              has_after_grant;
  logic              below_after_grant;
  logic              has_after_request;
  logic              has_next;
  logic              below_next;
  logic              message_value;

  // The flags of an operation are written one clock after it, which keeps
  // their 64-way fanout off the read data path. The next operation takes a
  // pending flag of its own row from the write register.
  assign has_request_row = (flag_has_write & op_flag_match) ? flag_has : has_request[op_row];
  assign below_cap_row   = (flag_below_write & op_flag_match) ? flag_below : below_cap[op_row];

  assign has_after_grant     = ((requesting & ~choice) != 8'd0) | ((above_one & choice) != 8'd0);
  assign below_after_grant   = outstanding < (op_cap - 16'd1);
  assign has_after_request   = has_pending | (op_credits != 8'd0);

  // A dropped grant leaves the pair as read
  assign has_next   = ~op_grant  ? has_after_request :
                      grant_ok   ? has_after_grant :
                                   has_pending;
  assign below_next = op_arrival ? below_after_arrival :
                      grant_ok   ? below_after_grant :
                                   below;

  assign message_value = op_grant   ? (grant_ok & has_after_grant & below_after_grant) :
                         op_request ? (has_after_request & below_cap_row) :
                         op_arrival ? (has_request_row & below_after_arrival) :
                                      (has_request_row & below);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_has_write   <= 1'b0;
      flag_below_write <= 1'b0;
      flag_row         <= '0;
      flag_has         <= 1'b0;
      flag_below       <= 1'b0;
    end else begin
      flag_has_write   <= op_grant | op_request;
      flag_below_write <= op_grant | op_arrival | op_pass;
      flag_row         <= op_row;
      flag_has         <= has_next;
      flag_below       <= below_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_request <= '0;
    end else if (flag_has_write) begin
      has_request[flag_row] <= flag_has;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      below_cap <= '0;
    end else if (flag_below_write) begin
      below_cap[flag_row] <= flag_below;
    end
  end

  // ==========================================================================
  // Bank outputs
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elig_valid   <= 1'b0;
      elig_row     <= '0;
      elig_value   <= 1'b0;
      elig_done    <= 1'b0;
      record_valid <= 1'b0;
      record       <= '0;
      refund       <= '0;
    end else begin
      elig_valid   <= op_grant | op_request | op_arrival | op_pass;
      elig_row     <= op_row;
      elig_value   <= message_value;
      elig_done    <= op_grant;
      record_valid <= grant_ok;
      record       <= {op_row[4:0], BANK_NUMBER, op_row[5], class_code};
      refund[0]    <= op_grant & ~grant_ok & ~op_row[5];
      refund[1]    <= op_grant & ~grant_ok & op_row[5];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  logic              request_hazard;
  logic              credit_hazard;

  // Row read and written at one edge
  always @(posedge clk) begin
    request_hazard <= rst_n & read_request & request_write & (read_row == write_row);
    credit_hazard  <= rst_n & read_credit & credit_write & (read_row == write_row);
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // Such a row is always taken from the forward registers
      request_forwarded: assert (~request_hazard | request_forward);
      credit_forwarded: assert (~credit_hazard | credit_forward);

      // A grant never takes the outstanding count past the cap
      grant_within_cap: assert (~grant_ok | ((outstanding_next <= op_cap) & (outstanding_next != 16'd0)));

      // Each write reaches its register file through an open write gate
      request_write_gated: assert (~request_write | request_write_early);
      credit_write_gated: assert (~credit_write | credit_write_early);

      // Grants execute in c2 for the even port and in c3 for the odd port
      grant_even_slot: assert (~op_grant | op_row[5] | (phase == 3'd2));
      grant_odd_slot: assert (~op_grant | ~op_row[5] | (phase == 3'd3));

      // The ingest sends the bank no record while its update register keeps
      // one that the queue has not taken
      update_kept: assert (~(update_valid & update_held));
    end
  end
`endif

endmodule
