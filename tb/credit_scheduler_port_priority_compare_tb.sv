// ============================================================================
// credit_scheduler_port_priority_compare_tb.sv   port priority drop against release 1.1
// ============================================================================

module credit_scheduler_port_priority_compare_tb;

  localparam int          COMPARE_MIN      = 1000;
  localparam int          SHOWN_MAX        = 20;
  localparam int          MASK_HOLD        = 16;
  localparam int          TOGGLE_PERIOD    = 47;
  localparam logic [15:0] PRIORITY_ADDRESS = 16'h0008;
  localparam logic [15:0] PORTS_ADDRESS    = 16'h0009;

  // ==========================================================================
  // Locked drop bench with the patched drop
  // ==========================================================================

  credit_scheduler_tb bench ();

  // ==========================================================================
  // Setting B: release 1.1 on the bench's own inputs
  // ==========================================================================

  logic          reset_req_ready;
  logic          reset_arr_ready;
  logic          reset_grant_valid;
  logic [255:0]  reset_grant_data;
  logic [16:0]   reset_scan_out;

  release_credit_scheduler reset_release (
    .core_clk     (bench.core_clk),
    .core_rst_n   (bench.core_rst_n),
    .ref_clk      (bench.ref_clk),
    .ref_rst_n    (bench.ref_rst_n),
    .req_valid    (bench.req_valid),
    .req_data     (bench.req_data),
    .req_ready    (reset_req_ready),
    .arr_valid    (bench.arr_valid),
    .arr_data     (bench.arr_data),
    .arr_ready    (reset_arr_ready),
    .pause        (bench.pause),
    .grant_valid  (reset_grant_valid),
    .grant_data   (reset_grant_data),
    .grant_ready  (bench.grant_ready),
    .scan_en      (bench.scan_en),
    .test_mode    (bench.test_mode),
    .scan_in      (bench.scan_in),
    .scan_out     (reset_scan_out)
  );

  // ==========================================================================
  // Setting A: patched drop at port bits, release 1.1 at the enable
  // ==========================================================================

  // The patched drop runs with PRIORITY at 1 and its port bits set to the
  // ports that have had class 0 or 1 credits since reset when release 1.1's
  // PRIORITY is 1, and to 0 when it is 0. A port without such credits has
  // no high-level request, so the two must agree exactly, and a port bit
  // taken mid-cycle or applied to another port shows as a difference.
  //
  // Both designs take the records of the bench's design from a queue, so
  // that the replay can put its own between them. After each core reset the
  // patched drop gets PRIORITY_PORTS 0 and PRIORITY 1, and release 1.1 the
  // same PRIORITY_PORTS write, an unlisted address there, and PRIORITY 0.
  // Each PRIORITY write of the bench then reaches the patched drop as a
  // PRIORITY_PORTS write at the same clock. A port's first class 0 or 1
  // request, with PRIORITY at 1, waits until the port's bit has been in
  // force for MASK_HOLD clocks. The bench writes PRIORITY too seldom for a
  // mid-cycle port bit to show, so the replay also inverts it every
  // TOGGLE_PERIOD clocks, a period prime to the 6-clock grant cycle.
  logic          replay_valid;
  logic [63:0]   replay_record;
  logic [63:0]   replay_patched;
  logic          replay_arrival_valid;
  logic [31:0]   replay_arrival;

  logic          ports_req_ready;
  logic          ports_arr_ready;
  logic          ports_grant_valid;
  logic [255:0]  ports_grant_data;
  logic [16:0]   ports_scan_out;
  logic          enable_req_ready;
  logic          enable_arr_ready;
  logic          enable_grant_valid;
  logic [255:0]  enable_grant_data;
  logic [16:0]   enable_scan_out;

  credit_scheduler ports_patched (
    .core_clk     (bench.core_clk),
    .core_rst_n   (bench.core_rst_n),
    .ref_clk      (bench.ref_clk),
    .ref_rst_n    (bench.ref_rst_n),
    .req_valid    (replay_valid),
    .req_data     (replay_patched),
    .req_ready    (ports_req_ready),
    .arr_valid    (replay_arrival_valid),
    .arr_data     (replay_arrival),
    .arr_ready    (ports_arr_ready),
    .pause        (bench.pause),
    .grant_valid  (ports_grant_valid),
    .grant_data   (ports_grant_data),
    .grant_ready  (bench.grant_ready),
    .scan_en      (bench.scan_en),
    .test_mode    (bench.test_mode),
    .scan_in      (bench.scan_in),
    .scan_out     (ports_scan_out)
  );

  release_credit_scheduler enable_release (
    .core_clk     (bench.core_clk),
    .core_rst_n   (bench.core_rst_n),
    .ref_clk      (bench.ref_clk),
    .ref_rst_n    (bench.ref_rst_n),
    .req_valid    (replay_valid),
    .req_data     (replay_record),
    .req_ready    (enable_req_ready),
    .arr_valid    (replay_arrival_valid),
    .arr_data     (replay_arrival),
    .arr_ready    (enable_arr_ready),
    .pause        (bench.pause),
    .grant_valid  (enable_grant_valid),
    .grant_data   (enable_grant_data),
    .grant_ready  (bench.grant_ready),
    .scan_en      (bench.scan_en),
    .test_mode    (bench.test_mode),
    .scan_in      (bench.scan_in),
    .scan_out     (enable_scan_out)
  );

  // ==========================================================================
  // Replay
  // ==========================================================================

  typedef enum int {OFFER_NONE, OFFER_QUEUE, OFFER_PORTS_ZERO, OFFER_ENABLE, OFFER_MASK, OFFER_TOGGLE} offer_kind;

  logic [63:0]  request_queue [$];
  logic [31:0]  arrival_queue [$];
  offer_kind    offer;
  int           start_step;
  int           hold;
  int           toggle_wait;
  bit           reference_priority;
  logic [15:0]  high_ports;

  int           replayed_records;
  int           replayed_arrivals;
  int           mapped_writes;
  int           mask_writes;
  int           toggles;
  int           start_writes;
  int           bench_ports_writes;
  int           ports_beats;

  function automatic logic [63:0] config_write(logic [15:0] address, logic [31:0] data);
    return {2'b10, 14'd0, address, data};
  endfunction

  function automatic bit is_priority_write(logic [63:0] record);
    return record[63:62] == 2'b10 && record[47:32] == PRIORITY_ADDRESS;
  endfunction

  function automatic bit is_high_request(logic [63:0] record);
    return record[63:62] == 2'b01 && record[10:8] < 3'd2;
  endfunction

  initial begin
    replay_valid         = 1'b0;
    replay_record        = '0;
    replay_patched       = '0;
    replay_arrival_valid = 1'b0;
    replay_arrival       = '0;
    offer                = OFFER_NONE;
    start_step           = 0;
    hold                 = 0;
    toggle_wait          = TOGGLE_PERIOD;
    reference_priority   = 1'b0;
    high_ports           = '0;
    replayed_records     = 0;
    replayed_arrivals    = 0;
    mapped_writes        = 0;
    mask_writes          = 0;
    toggles              = 0;
    start_writes         = 0;
    bench_ports_writes   = 0;
    ports_beats          = 0;
  end

  always @(posedge bench.core_clk) begin
    logic [63:0] head;

    if (!bench.core_rst_n) begin
      request_queue.delete();
      arrival_queue.delete();
      offer              = OFFER_NONE;
      start_step         = 0;
      hold               = 0;
      toggle_wait        = TOGGLE_PERIOD;
      reference_priority = 1'b0;
      high_ports         = '0;
      replay_valid         <= 1'b0;
      replay_arrival_valid <= 1'b0;
    end else begin

      // Records taken at this edge
      if (replay_valid && ports_req_ready) begin
        case (offer)
          OFFER_QUEUE: begin
            head = request_queue.pop_front();
            replayed_records++;
            if (is_priority_write(head)) begin
              reference_priority = head[0];
              mapped_writes++;
            end
          end
          OFFER_PORTS_ZERO: begin
            start_step = 1;
            start_writes++;
          end
          OFFER_ENABLE: begin
            start_step = 2;
            start_writes++;
          end
          OFFER_MASK: begin
            hold = MASK_HOLD;
            mask_writes++;
          end
          OFFER_TOGGLE: begin
            reference_priority = !reference_priority;
            toggle_wait        = TOGGLE_PERIOD;
            toggles++;
          end
          default: ;
        endcase
        offer = OFFER_NONE;
      end
      if (replay_arrival_valid && ports_arr_ready) begin
        void'(arrival_queue.pop_front());
        replayed_arrivals++;
      end

      // Records that the bench's design took at this edge
      if (bench.req_valid && bench.req_ready) begin
        request_queue.push_back(bench.req_data);
        if (bench.req_data[63:62] == 2'b10 && bench.req_data[47:32] == PORTS_ADDRESS) begin
          bench_ports_writes++;
        end
      end
      if (bench.arr_valid && bench.arr_ready) begin
        arrival_queue.push_back(bench.arr_data);
      end

      // Next request record on offer
      if (start_step == 2 && toggle_wait > 0) begin
        toggle_wait--;
      end
      if (offer == OFFER_NONE) begin
        if (hold > 0) begin
          hold--;
        end else if (start_step == 0) begin
          offer = OFFER_PORTS_ZERO;
        end else if (start_step == 1) begin
          offer = OFFER_ENABLE;
        end else if (toggle_wait == 0) begin
          offer = OFFER_TOGGLE;
        end else if (request_queue.size() > 0) begin
          head = request_queue[0];
          if (is_high_request(head) && !high_ports[head[19:16]]) begin
            high_ports[head[19:16]] = 1'b1;
            if (reference_priority) begin
              offer = OFFER_MASK;
            end else begin
              offer = OFFER_QUEUE;
            end
          end else begin
            offer = OFFER_QUEUE;
          end
        end
      end

      case (offer)
        OFFER_QUEUE: begin
          head = request_queue[0];
          replay_record  <= head;
          replay_patched <= is_priority_write(head) ?
                            {head[63:48], PORTS_ADDRESS, head[31:16], head[0] ? high_ports : 16'h0000} : head;
        end
        OFFER_PORTS_ZERO: begin
          replay_record  <= config_write(PORTS_ADDRESS, 32'h0);
          replay_patched <= config_write(PORTS_ADDRESS, 32'h0);
        end
        OFFER_ENABLE: begin
          replay_record  <= config_write(PRIORITY_ADDRESS, 32'h0);
          replay_patched <= config_write(PRIORITY_ADDRESS, 32'h1);
        end
        OFFER_MASK: begin
          replay_record  <= config_write(PORTS_ADDRESS, {16'h0, high_ports});
          replay_patched <= config_write(PORTS_ADDRESS, {16'h0, high_ports});
        end
        OFFER_TOGGLE: begin
          replay_record  <= config_write(PRIORITY_ADDRESS, {31'h0, !reference_priority});
          replay_patched <= config_write(PORTS_ADDRESS, {16'h0, reference_priority ? 16'h0000 : high_ports});
        end
        default: ;
      endcase
      replay_valid <= offer != OFFER_NONE;

      // Next arrival report on offer
      replay_arrival_valid <= arrival_queue.size() > 0;
      if (arrival_queue.size() > 0) begin
        replay_arrival <= arrival_queue[0];
      end
    end

    if (ports_grant_valid && bench.grant_ready) begin
      ports_beats++;
    end
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================

  int clock;
  int compared;
  int differences      [2];
  int first_difference [2];
  int output_differences [string];
  int shown;

  function automatic void note(int setting, string edge_name, string name, logic [255:0] patched,
                               logic [255:0] reference);
    string label;
    label = setting == 0 ? "A" : "B";
    differences[setting]++;
    if (first_difference[setting] < 0) begin
      first_difference[setting] = clock;
    end
    if (!output_differences.exists({label, " ", name})) begin
      output_differences[{label, " ", name}] = 0;
    end
    output_differences[{label, " ", name}]++;
    if (shown < SHOWN_MAX) begin
      shown++;
      $display("MISMATCH setting %s clock %0d %s edge: %s differs from release 1.1, patched %0h, release %0h",
               label, clock, edge_name, name, patched, reference);
    end
  endfunction

  function automatic void compare_outputs(int setting, string edge_name, logic req_ready, logic arr_ready,
                                          logic grant_valid, logic [255:0] grant_data, logic [16:0] scan_out,
                                          logic release_req_ready, logic release_arr_ready,
                                          logic release_grant_valid, logic [255:0] release_grant_data,
                                          logic [16:0] release_scan_out);
    if (req_ready !== release_req_ready) begin
      note(setting, edge_name, "req_ready", 256'(req_ready), 256'(release_req_ready));
    end
    if (arr_ready !== release_arr_ready) begin
      note(setting, edge_name, "arr_ready", 256'(arr_ready), 256'(release_arr_ready));
    end
    if (grant_valid !== release_grant_valid) begin
      note(setting, edge_name, "grant_valid", 256'(grant_valid), 256'(release_grant_valid));
    end
    if (grant_data !== release_grant_data) begin
      note(setting, edge_name, "grant_data", grant_data, release_grant_data);
    end
    if (scan_out !== release_scan_out) begin
      note(setting, edge_name, "scan_out", 256'(scan_out), 256'(release_scan_out));
    end
  endfunction

  // Every output in every clock, as each edge samples it and again once the
  // edge's updates and the bench's new inputs have settled
  function automatic void compare(string edge_name);
    compared++;
    compare_outputs(0, edge_name, ports_req_ready, ports_arr_ready, ports_grant_valid, ports_grant_data,
                    ports_scan_out, enable_req_ready, enable_arr_ready, enable_grant_valid, enable_grant_data,
                    enable_scan_out);
    compare_outputs(1, edge_name, bench.req_ready, bench.arr_ready, bench.grant_valid, bench.grant_data,
                    bench.scan_out, reset_req_ready, reset_arr_ready, reset_grant_valid, reset_grant_data,
                    reset_scan_out);
  endfunction

  initial begin
    clock               = 0;
    compared            = 0;
    differences         = '{0, 0};
    first_difference    = '{-1, -1};
    shown               = 0;
  end

  always @(posedge bench.core_clk) begin
    clock++;
    compare("rising");
  end

  always @(negedge bench.core_clk) begin
    compare("falling");
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  // The bench ends every run with $finish, after its own verdict
  final begin
    string counts;
    bit    failed;
    counts = "";
    foreach (output_differences[name]) begin
      counts = {counts, $sformatf(", %s %0d", name, output_differences[name])};
    end
    $display("REPLAY %0d records and %0d arrival reports, %0d start writes, %0d PRIORITY writes mapped, %0d toggles, %0d mask writes, %0d and %0d left, ports %04h, %0d beats",
             replayed_records, replayed_arrivals, start_writes, mapped_writes, toggles, mask_writes,
             request_queue.size(), arrival_queue.size(), high_ports, ports_beats);
    $display("COMPARE %0d clocks, %0d edges compared, %0d differences in setting A, %0d in setting B%s", clock,
             compared, differences[0], differences[1], counts);
    failed = 1'b0;
    foreach (differences[setting]) begin
      if (differences[setting] > 0) begin
        $display("COMPARE FAIL: setting %s first differs at clock %0d", setting == 0 ? "A" : "B",
                 first_difference[setting]);
        failed = 1'b1;
      end
    end
    if (clock < COMPARE_MIN) begin
      $display("COMPARE FAIL: %0d clocks, fewer than %0d", clock, COMPARE_MIN);
      failed = 1'b1;
    end
    if (start_writes < 2 || ports_beats == 0) begin
      $display("COMPARE FAIL: setting A took %0d start writes and sent %0d grant beats", start_writes, ports_beats);
      failed = 1'b1;
    end
    if (bench_ports_writes > 0) begin
      $display("COMPARE FAIL: the bench wrote PRIORITY_PORTS %0d times, so setting B is not at the reset value",
               bench_ports_writes);
      failed = 1'b1;
    end
    if (!failed) begin
      $display("COMPARE PASS");
    end
  end

endmodule
