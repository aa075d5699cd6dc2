// ============================================================================
// credit_scheduler_tb.sv   self-checking top-level testbench
// ============================================================================

module credit_scheduler_tb;
  import credit_scheduler_model_pkg::*;
  import credit_scheduler_bench_pkg::*;

  localparam int INIT_MIN     = 64;
  localparam int READY_LIMIT  = 400;
  localparam int CAP_PASS     = 256;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real   core_period_ns;
  real   ref_period_ns;
  real   ref_offset_ns;
  logic  core_clk;
  logic  ref_clk;
  bit    core_clock_enable;

  string test_name;
  int    seed;

  initial begin
    core_period_ns    = 1.25;
    ref_period_ns     = 6.4;
    ref_offset_ns     = 0.7317;
    core_clk          = 1'b0;
    ref_clk           = 1'b0;
    core_clock_enable = 1'b1;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    fork
      forever begin
        #(core_period_ns / 2.0);
        if (core_clock_enable || core_clk) begin
          core_clk = ~core_clk;
        end
      end
      begin
        #(ref_offset_ns);
        forever begin
          ref_clk = ~ref_clk;
          #(ref_period_ns / 2.0);
        end
      end
    join
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          core_rst_n;
  logic          ref_rst_n;
  logic          req_valid;
  logic [63:0]   req_data;
  logic          req_ready;
  logic          arr_valid;
  logic [31:0]   arr_data;
  logic          arr_ready;
  logic [15:0]   pause;
  logic          grant_valid;
  logic [255:0]  grant_data;
  logic          grant_ready;
  logic          scan_en;
  logic          test_mode;
  logic [16:0]   scan_in;
  logic [16:0]   scan_out;

  credit_scheduler dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ref_clk      (ref_clk),
    .ref_rst_n    (ref_rst_n),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_ready    (req_ready),
    .arr_valid    (arr_valid),
    .arr_data     (arr_data),
    .arr_ready    (arr_ready),
    .pause        (pause),
    .grant_valid  (grant_valid),
    .grant_data   (grant_data),
    .grant_ready  (grant_ready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  grant_checker   scoreboard;
  traffic_source  traffic;
  match_predictor predictor;
  bit             predicting;
  int           now;
  bit           monitor_armed;
  bit           ready_up;
  int           release_edge;
  int           ready_edge;
  bit           grant_hold_pending;
  logic [255:0] grant_hold_data;
  bit           driver_hold;
  bit           driver_reload;
  int           first_request_edge;
  int           first_arrival_edge;
  int           last_request_edge;
  int           last_arrival_edge;

  // Stream drivers
  int           req_gap_pct;
  int           arr_gap_pct;
  int           grant_ready_pct;
  int           grant_ready_burst;
  logic [15:0]  pause_value;
  logic [15:0]  pause_random_mask;
  int           pause_toggle_pct;

  // Reference ticks seen while the reference domain runs
  int           ticks;

  // Stream transfers and cap writes
  int           request_transfers;
  int           arrival_transfers;
  int           cap_write_time [PORTS];

  // ==========================================================================
  // Monitor and stream drivers
  // ==========================================================================

  function automatic void observe_beat();
    scoreboard.beat(now, grant_data);
    for (int lane = 0; lane < 8; lane++) begin
      logic [31:0] word;
      word = grant_data[32*lane +: 32];
      if (word[31]) begin
        int source;
        int port;
        source = int'(word[30:26]);
        port   = int'(word[25:22]);
        traffic.granted[source][port][word[21:19]]++;
        traffic.delivered[source][port]++;
        traffic.last_grant_time[source][port] = now;
        traffic.last_chip                     = int'(word[18:14]);
        traffic.schedule_return(source, port, 1);
        if (predicting) begin
          predictor.observe(now, scoreboard.unwrap(int'(word[13:0])), port, source);
        end
      end
    end
  endfunction

  function automatic void observe_request();
    if (first_request_edge < 0) begin
      first_request_edge = now;
    end
    last_request_edge = now;
    request_transfers++;
    if (req_data[63:62] == 2'b10 && req_data[47:36] == 12'(ADDRESS_CAP >> 4)) begin
      cap_write_time[req_data[35:32]] = now;
    end
    if (req_data[63:62] == 2'b01) begin
      scoreboard.request(now, int'(req_data[28:24]), int'(req_data[19:16]), int'(req_data[10:8]),
                      int'(req_data[7:0]));
    end else if (req_data[63:62] == 2'b10) begin
      scoreboard.configure(now, int'(req_data[47:32]), req_data[31:0]);
    end
  endfunction

  function automatic void observe_arrival();
    if (first_arrival_edge < 0) begin
      first_arrival_edge = now;
    end
    last_arrival_edge = now;
    arrival_transfers++;
    scoreboard.arrival(now, int'(arr_data[28:24]), int'(arr_data[19:16]), int'(arr_data[7:0]));
  endfunction

  function automatic logic [31:0] next_arrival();
    int pair;
    int source;
    int port;
    int credits;
    if (traffic.arr_queue.size() > 0) begin
      return traffic.arr_queue.pop_front();
    end
    pair    = traffic.return_fifo.pop_front();
    source  = pair / PORTS;
    port    = pair % PORTS;
    credits = traffic.due_credits[source][port] > COUNTER_MAX ? COUNTER_MAX : traffic.due_credits[source][port];
    traffic.due_credits[source][port] -= credits;
    traffic.reported[source][port]    += credits;
    traffic.in_return_fifo[source][port] = 1'b0;
    traffic.queue_return(source, port);
    return traffic.noisy_arrival(source, port, credits);
  endfunction

  function automatic void drive_streams(bit req_fire, bit arr_fire);

    if (driver_reload) begin
      driver_reload = 1'b0;
      driver_hold   = 1'b0;
      if (traffic.req_queue.size() > 0) begin
        req_valid <= 1'b1;
        req_data  <= traffic.req_queue.pop_front();
      end else begin
        req_valid <= 1'b0;
      end
      if (traffic.arr_queue.size() > 0 || traffic.return_fifo.size() > 0) begin
        arr_valid <= 1'b1;
        arr_data  <= next_arrival();
      end else begin
        arr_valid <= 1'b0;
      end
    end else if (!driver_hold) begin
      if (req_valid && !req_fire) begin
      end else if (traffic.req_queue.size() > 0 && !traffic.chance(req_gap_pct)) begin
        req_valid <= 1'b1;
        req_data  <= traffic.req_queue.pop_front();
      end else begin
        req_valid <= 1'b0;
        req_data  <= {traffic.random_next(), traffic.random_next()};
      end

      if (arr_valid && !arr_fire) begin
      end else if ((traffic.arr_queue.size() > 0 || traffic.return_fifo.size() > 0) && !traffic.chance(arr_gap_pct)) begin
        arr_valid <= 1'b1;
        arr_data  <= next_arrival();
      end else begin
        arr_valid <= 1'b0;
        arr_data  <= traffic.random_next();
      end
    end

    if (grant_ready_burst <= 1 || traffic.random_range(1, grant_ready_burst) == 1) begin
      grant_ready <= traffic.chance(grant_ready_pct);
    end

    for (int p = 0; p < PORTS; p++) begin
      if (pause_random_mask[p] && traffic.chance(pause_toggle_pct)) begin
        pause_value[p] = ~pause_value[p];
      end
    end
    pause <= pause_value;
  endfunction

  always @(posedge core_clk) begin
    bit req_fire;
    bit arr_fire;
    bit grant_fire;

    now++;
    traffic.now = now;
    req_fire    = req_valid && req_ready;
    arr_fire    = arr_valid && arr_ready;
    grant_fire  = grant_valid && grant_ready;

    if (monitor_armed) begin
      if (!core_rst_n) begin
        if (req_ready || arr_ready || grant_valid) begin
          scoreboard.error(now, "req_ready, arr_ready or grant_valid high during core reset");
        end
        req_fire   = 1'b0;
        arr_fire   = 1'b0;
        grant_fire = 1'b0;
      end else if (!ready_up) begin
        if (req_ready || arr_ready) begin
          if (now - release_edge < INIT_MIN) begin
            scoreboard.error(now, $sformatf("ready raised %0d clocks after the core reset, before the memories can be cleared",
                                         now - release_edge));
          end
          ready_up   = 1'b1;
          ready_edge = now;
          scoreboard.ready_rise(now);
          $display("clock %0d: ready raised %0d clocks after the core reset", now, now - release_edge);
        end else if (now - release_edge == READY_LIMIT) begin
          scoreboard.error(now, "ready still low after the core reset");
        end
        if (grant_valid) begin
          scoreboard.error(now, "grant_valid before the block raised its ready outputs");
        end
      end
      if (grant_hold_pending && core_rst_n && (!grant_valid || grant_data != grant_hold_data)) begin
        scoreboard.error(now, "grant beat changed before it was transferred");
      end
    end
    grant_hold_pending = monitor_armed && core_rst_n && grant_valid && !grant_ready;
    grant_hold_data    = grant_data;

    scoreboard.clock(now, grant_ready, pause);
    if (monitor_armed) begin
      if (grant_fire) begin
        observe_beat();
      end
      if (req_fire) begin
        observe_request();
      end
      if (arr_fire) begin
        observe_arrival();
      end
    end
    traffic.returns_due();
    traffic.feed_backlog();
    traffic.feed_random();
    traffic.feed_flood();
    drive_streams(req_fire, arr_fire);
    if (now % 16 == 0) begin
      scoreboard.retire(now);
    end
  end

  always @(posedge ref_clk) begin
    if (ref_rst_n && monitor_armed) begin
      ticks++;
      scoreboard.tick(now);
    end
  end

  // Ready outputs and grant_valid fall with core_rst_n, clock or no clock
  always @(negedge core_rst_n) begin
    #0.001;
    if (monitor_armed && (req_ready || arr_ready || grant_valid)) begin
      scoreboard.error(now, "req_ready, arr_ready or grant_valid did not fall at once with core_rst_n");
    end
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic wait_clocks(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ready();
    while (!ready_up) begin
      @(posedge core_clk);
      if (now - release_edge > READY_LIMIT + 10) begin
        finish_test();
      end
    end
  endtask

  task automatic release_core();
    #(core_period_ns * 0.37);
    core_rst_n         = 1'b1;
    release_edge       = now;
    ready_up           = 1'b0;
    first_request_edge = -1;
    first_arrival_edge = -1;
  endtask

  task automatic power_on();
    core_rst_n  = 1'b0;
    ref_rst_n   = 1'b0;
    req_valid   = 1'b0;
    req_data    = '0;
    arr_valid   = 1'b0;
    arr_data    = '0;
    pause       = '0;
    grant_ready = 1'b1;
    wait_clocks(6);
    monitor_armed = 1'b1;
    scoreboard.reset(now);
    wait_clocks(4);
    #(core_period_ns * 0.61);
    ref_rst_n = 1'b1;
    wait_clocks(3);
    release_core();
    wait_ready();
  endtask

  // Asserted between edges, so that the outputs must fall without a clock
  task automatic assert_core_reset();
    core_rst_n                 = 1'b0;
    traffic.backlog_enabled    = 1'b0;
    traffic.random_traffic     = 1'b0;
    driver_hold                = 1'b1;
    grant_hold_pending         = 1'b0;
    ready_up                   = 1'b0;
    scoreboard.reset(now);
    traffic.source_reset();
  endtask

  // Present the first records before ready rises, so that they transfer on
  // the first edge with ready high
  task automatic reload_streams();
    driver_reload = 1'b1;
    @(posedge core_clk);
  endtask

  task automatic check_first_transfers(bit arrival_too);
    if (first_request_edge != ready_edge) begin
      scoreboard.error(now, $sformatf("first request record transferred at clock %0d, ready rose at %0d",
                                   first_request_edge, ready_edge));
    end
    if (arrival_too && first_arrival_edge != ready_edge) begin
      scoreboard.error(now, $sformatf("first arrival report transferred at clock %0d, ready rose at %0d",
                                   first_arrival_edge, ready_edge));
    end
  endtask

  task automatic configure_ports(int rate, int depth, int cap);
    for (int p = 0; p < PORTS; p++) begin
      traffic.write_register(ADDRESS_RATE + p, rate);
      traffic.write_register(ADDRESS_DEPTH + p, depth);
      traffic.write_register(ADDRESS_CAP + p, cap);
    end
  endtask

  task automatic wait_streams_idle(int limit);
    int start;
    start = now;
    while (traffic.req_queue.size() > 0 || traffic.arr_queue.size() > 0 || req_valid) begin
      @(posedge core_clk);
      if (now - start > limit) begin
        scoreboard.error(now, "request stream did not drain");
        return;
      end
    end
  endtask

  // A backlog may keep the request queue from ever emptying, so this waits
  // only for the records queued so far
  task automatic wait_requests_sent(int limit);
    int start;
    int target;
    start  = now;
    target = request_transfers + traffic.req_queue.size() + int'(req_valid);
    while (request_transfers < target) begin
      @(posedge core_clk);
      if (now - start > limit) begin
        scoreboard.error(now, "queued request records not transferred");
        return;
      end
    end
  endtask

  // Lift every limit, return every credit and require every requested
  // credit to be granted
  task automatic drain(int limit);
    traffic.backlog_enabled  = 1'b0;
    traffic.random_traffic   = 1'b0;
    pause_random_mask        = '0;
    pause_value              = '0;
    grant_ready_pct          = 100;
    req_gap_pct              = 0;
    arr_gap_pct              = 0;
    traffic.return_delay_min = 2;
    traffic.return_delay_max = 20;
    for (int p = 0; p < PORTS; p++) begin
      traffic.write_register(ADDRESS_RATE + p, 4096);
      traffic.write_register(ADDRESS_DEPTH + p, 255);
      traffic.write_register(ADDRESS_CAP + p, 4000);
    end
    traffic.flush_returns();
    wait_quiet(limit);
    if (scoreboard.undrained(now) > 0) begin
      scoreboard.error(now, "requested credits were never granted");
    end

    // Nothing is outstanding now, so one credit for every pair at a cap of
    // one must be granted. A lost arrival report shows here.
    for (int p = 0; p < PORTS; p++) begin
      traffic.write_register(ADDRESS_CAP + p, 1);
    end
    wait_streams_idle(200);
    wait_clocks(CAP_PASS + 20);
    for (int s = 0; s < SOURCES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        traffic.send_request(s, p, (s + p) % CLASSES, 1);
      end
    end
    wait_quiet(limit);
    if (scoreboard.undrained(now) > 0) begin
      scoreboard.error(now, "pairs at a cap of one not granted after every credit was reported");
    end
  endtask

  task automatic wait_quiet(int limit);
    int start;
    int quiet;
    int last_grants;
    start       = now;
    quiet       = 0;
    last_grants = scoreboard.total_grants;
    while (quiet < 300 && now - start < limit) begin
      @(posedge core_clk);
      if (scoreboard.total_grants != last_grants || req_valid || arr_valid || traffic.return_fifo.size() > 0 ||
          traffic.req_queue.size() > 0) begin
        quiet       = 0;
        last_grants = scoreboard.total_grants;
      end else begin
        quiet++;
      end
    end
    if (now - start >= limit) begin
      scoreboard.error(now, "grants did not stop within the drain time");
    end
  endtask

  task automatic finish_test();
    $display("clock %0d: %0d grants in %0d beats, %0d reference ticks", now, scoreboard.total_grants,
             scoreboard.beats, ticks);
    if (scoreboard.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", scoreboard.errors);
    end
    $finish;
  endtask

  function automatic int expected_grants(int port, int from, int to);
    return int'((scoreboard.credit_until(port, to) - scoreboard.credit_until(port, from)) / ONE_CREDIT);
  endfunction

  // Grants of a port limited only by its pacer, against the rate
  task automatic check_pacer_rate(string label, int port, int from, int to, int depth);
    int seen;
    int expected;
    seen     = scoreboard.port_grants_between(port, from, to);
    expected = expected_grants(port, from - 12, to - 12);
    $display("%s: port %0d granted %0d credits in clocks %0d to %0d, rate allows %0d", label, port, seen, from,
             to, expected);
    // A bucket of depth 1 loses the ticks that arrive while it waits for a cycle start
    if (seen < expected - depth - 2 - (depth == 1 ? expected / 4 : 0) || seen > expected + depth + 1) begin
      scoreboard.error(now, $sformatf("%s: port %0d granted %0d credits against %0d from its rate", label, port, seen,
                                   expected));
    end
  endtask

  // Every port has backlogged pairs, so a lost cap write shows here
  task automatic check_ports_granted(string label, int from);
    for (int p = 0; p < PORTS; p++) begin
      if (scoreboard.port_grants_between(p, from, now) == 0) begin
        scoreboard.error(now, $sformatf("%s: port %0d never granted", label, p));
      end
    end
  endtask

  // ==========================================================================
  // Sustained workload
  // ==========================================================================

  task automatic test_workload();
    int window_start;
    int window_clocks;
    int grants_start;
    int sequence_start;
    int grants;
    int cycles;
    int figure;

    power_on();
    traffic.write_register(ADDRESS_CHIP_ID, 5);
    for (int c = 2; c < CLASSES; c++) begin
      traffic.write_register(ADDRESS_QUANTUM + c, c - 1);
    end
    configure_ports(4096, 255, 1000);

    // Two classes for every pair, all 512 pairs backlogged
    for (int s = 0; s < SOURCES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        int first;
        int second;
        first  = (s + 3 * p) % CLASSES;
        second = 2 + (s + p) % 6;
        if (second == first) begin
          second = 2 + (second - 1) % 6;
        end
        traffic.backlog[s][p][first]  = 6;
        traffic.backlog[s][p][second] = 6;
      end
    end
    traffic.return_delay_min = 100;
    traffic.return_delay_max = 400;
    traffic.return_batch     = 4;
    traffic.backlog_enabled  = 1'b1;

    wait_clocks(1400);
    window_clocks  = 3000;
    window_start   = now;
    grants_start   = scoreboard.total_grants;
    sequence_start = scoreboard.max_sequence;
    wait_clocks(window_clocks);
    grants = scoreboard.total_grants - grants_start;
    cycles = scoreboard.max_sequence - sequence_start;
    figure = grants * 1000 / window_clocks;
    $display("workload: %0d grants and %0d grant cycles in %0d clocks from clock %0d", grants, cycles,
             window_clocks, window_start);
    $display("FIGURE grants_per_kcycle %0d", figure);
    if (cycles * 6 < window_clocks - 12 || cycles * 6 > window_clocks + 12) begin
      scoreboard.error(now, $sformatf("%0d grant cycles in %0d clocks with grant_ready high, expected one every 6",
                                   cycles, window_clocks));
    end
    if (figure < 2600) begin
      scoreboard.error(now, $sformatf("sustained workload gave %0d grants per 1,000 clocks, below 2,600", figure));
    end
    drain(4000);
  endtask

  // ==========================================================================
  // Recovery after grant stream backpressure
  // ==========================================================================

  localparam int RECOVERY_HIGH = 60;

  // Edge of every cycle's first beat, modulo 6
  int  cycle_grid;

  task automatic wait_grid_phase(int phase);
    while ((now - cycle_grid + 6) % 6 != phase) begin
      wait_clocks(1);
    end
  endtask

  // Every cycle here sends 16 words in two beats, so the first beat of the
  // first cycle after the rise is due in the six clocks before
  // RECOVERY_LIMIT, and one more every 6 clocks while grant_ready is high.
  task automatic check_recovery(string label, int last_high, int waiting_min);
    int rise;
    int due;
    int restart;
    int waiting;

    rise = scoreboard.ready_rise_time;
    due  = rise + RECOVERY_LIMIT - 6;
    due += (cycle_grid - due % 6 + 6) % 6;
    for (int beat_edge = due; beat_edge <= last_high; beat_edge += 6) begin
      if (!scoreboard.cycle_beat.exists(beat_edge)) begin
        scoreboard.error(now, $sformatf("%s: no new cycle's first beat at clock %0d, %0d clocks after the rise at %0d",
                                        label, beat_edge, beat_edge - rise, rise));
      end
    end

    // Words that were waiting at the rise, ahead of the first new cycle
    restart = rise + 6;
    while (restart <= last_high && !scoreboard.cycle_beat.exists(restart)) begin
      restart++;
    end
    waiting = restart <= last_high ? scoreboard.cycle_beat[restart] - scoreboard.ready_rise_grants : 0;
    $display("%s: grant_ready rose at clock %0d with %0d words waiting, new cycle's words %0d clocks later", label,
             rise, waiting, restart - rise);
    if (waiting < waiting_min) begin
      scoreboard.error(now, $sformatf("%s: %0d words waiting at the rise, the hold did not fill the grant stream",
                                      label, waiting));
    end
  endtask

  // grant_ready falls and rises at the given phases of the grid
  task automatic hold_grants(int fall_phase, int hold, int rise_phase, int waiting_min);
    int fallen;
    wait_grid_phase(fall_phase);
    grant_ready_pct = 0;
    fallen          = now;
    wait_clocks(hold);
    wait_grid_phase(rise_phase);
    grant_ready_pct = 100;
    hold            = now - fallen;
    wait_clocks(RECOVERY_HIGH);
    check_recovery($sformatf("hold %0d from phase %0d", hold, fall_phase), now - 1, waiting_min);
  endtask

  task automatic test_recovery();
    int lead_in;

    power_on();
    traffic.write_register(ADDRESS_CHIP_ID, 19);
    configure_ports(8192, 255, 4000);

    // Two sources of its own for every port, so every cycle matches all 16
    for (int p = 0; p < PORTS; p++) begin
      traffic.backlog[own_source(p, 0)][p][p % CLASSES]       = 24;
      traffic.backlog[own_source(p, 1)][p][(p + 3) % CLASSES] = 24;
    end
    traffic.return_delay_min = 20;
    traffic.return_delay_max = 120;
    traffic.return_batch     = 4;
    traffic.backlog_enabled  = 1'b1;
    wait_clocks(200);

    // Grid of first beats, every slot carrying a cycle
    lead_in    = now;
    wait_clocks(RECOVERY_HIGH);
    cycle_grid = -1;
    for (int beat_edge = lead_in; beat_edge < now; beat_edge++) begin
      if (scoreboard.cycle_beat.exists(beat_edge)) begin
        if (cycle_grid < 0) begin
          cycle_grid = beat_edge % 6;
        end else if (beat_edge % 6 != cycle_grid) begin
          scoreboard.error(now, $sformatf("first beat of a cycle off the 6-clock grid at clock %0d", beat_edge));
        end
      end else if (cycle_grid >= 0 && beat_edge % 6 == cycle_grid) begin
        scoreboard.error(now, $sformatf("no cycle with its first beat at clock %0d", beat_edge));
      end
    end

    // Holds that stop the cycles with six beats waiting, released at every
    // phase of the grid, twice
    for (int index = 0; index < 12; index++) begin
      hold_grants(index < 6 ? 0 : 3, 40 + 9 * index, index % 6, 48);
    end

    // Releases while the stream fills
    for (int index = 0; index < 12; index++) begin
      hold_grants(index % 6, 4 + 2 * index, 5 * index % 6, 0);
    end
    drain(4000);
  endtask

  // ==========================================================================
  // Random traffic with backpressure
  // ==========================================================================

  task automatic randomize_port(int port);
    int rates  [6] = '{600, 1280, 2500, 4096, 8000, 4096};
    int depths [5] = '{1, 2, 3, 8, 255};
    traffic.write_register(ADDRESS_RATE + port, rates[traffic.random_range(0, 5)]);
    traffic.write_register(ADDRESS_DEPTH + port, depths[traffic.random_range(0, 4)]);
    traffic.write_register(ADDRESS_CAP + port, traffic.random_range(1, 6));
  endtask

  task automatic test_random(bit heavy);
    power_on();
    traffic.noise_enabled = 1'b1;
    traffic.write_register(ADDRESS_CHIP_ID, traffic.random_range(0, 31));
    for (int c = 2; c < CLASSES; c++) begin
      traffic.write_register(ADDRESS_QUANTUM + c, traffic.random_range(0, 5));
    end
    for (int p = 0; p < PORTS; p++) begin
      randomize_port(p);
      traffic.port_budget[p] = 120;
    end

    traffic.random_pair_count = heavy ? 40 : 160;
    for (int i = 0; i < traffic.random_pair_count; i++) begin
      traffic.random_pairs.push_back(traffic.random_range(0, PAIRS - 1));
    end
    traffic.random_request_pct = heavy ? 70 : 50;
    traffic.random_credit_max  = heavy ? 24 : 8;
    traffic.random_traffic     = 1'b1;
    req_gap_pct                = heavy ? 40 : 25;
    arr_gap_pct                = heavy ? 40 : 25;
    grant_ready_pct            = heavy ? 45 : 70;
    grant_ready_burst          = heavy ? 6 : 2;
    traffic.return_delay_min   = 4;
    traffic.return_delay_max   = 300;
    traffic.return_batch       = 1;
    pause_random_mask          = 16'hFFFF;
    pause_toggle_pct           = 1;

    for (int step = 0; step < 6; step++) begin
      wait_clocks(500);
      case (traffic.random_range(0, 3))
        0: traffic.write_register(ADDRESS_CHIP_ID, traffic.random_range(0, 31));
        1: traffic.write_register(ADDRESS_QUANTUM + traffic.random_range(2, 7), traffic.random_range(0, 6));
        2: randomize_port(traffic.random_range(0, PORTS - 1));
        default: traffic.write_register(ADDRESS_CAP + traffic.random_range(0, PORTS - 1), traffic.random_range(0, 8));
      endcase
    end
    drain(5000);
  endtask

  // ==========================================================================
  // Core reset in mid-traffic
  // ==========================================================================

  localparam int PACED_PORT = 3;
  localparam int FAST_PORT  = 6;
  localparam int FAST_RATE  = 3000;

  task automatic reset_traffic();
    traffic.write_register(ADDRESS_CHIP_ID, 9);
    for (int p = 0; p < PORTS; p++) begin
      traffic.write_register(ADDRESS_RATE + p, p == PACED_PORT ? 1280 : (p == FAST_PORT ? FAST_RATE : 4096));
      traffic.write_register(ADDRESS_DEPTH + p, p == PACED_PORT ? 4 : (p == FAST_PORT ? 8 : 16));
    end
    for (int s = 0; s < SOURCES; s++) begin
      traffic.backlog[s][PACED_PORT][2 + s % 6] = 3;
      traffic.backlog[s][FAST_PORT][1]          = 2;
      traffic.backlog[s][(s + 5) % PORTS][s % 3] = 2;
      traffic.backlog[s][(s + 9) % PORTS][4]     = 2;
    end
    traffic.backlog_enabled = 1'b1;
  endtask

  task automatic reset_caps();
    for (int p = 0; p < PORTS; p++) begin
      traffic.write_register(ADDRESS_CAP + p, 6);
    end
  endtask

  task automatic test_core_reset();
    int released;

    power_on();
    reset_caps();
    reset_traffic();
    traffic.return_delay_min = 30;
    traffic.return_delay_max = 200;
    traffic.return_batch     = 1;
    req_gap_pct              = 10;
    arr_gap_pct              = 10;
    wait_clocks(1200);
    check_pacer_rate("before the first core reset", PACED_PORT, now - 1000, now, 4);

    // Reset between edges while both input streams are in a transfer
    traffic.arr_queue.push_back(arrival_record(31, 15, 0));
    for (int attempt = 0; attempt < 2000; attempt++) begin
      @(posedge core_clk);
      #(core_period_ns * 0.3);
      if (req_valid && req_ready && arr_valid && arr_ready) begin
        break;
      end
      if (traffic.arr_queue.size() == 0) begin
        traffic.arr_queue.push_back(arrival_record(31, 15, 0));
      end
    end
    if (!(req_valid && req_ready && arr_valid && arr_ready)) begin
      scoreboard.error(now, "no clock with both input streams in a transfer");
    end
    $display("clock %0d: core reset asserted with req_valid %0d req_ready %0d arr_valid %0d arr_ready %0d",
             now, req_valid, req_ready, arr_valid, arr_ready);
    assert_core_reset();
    wait_clocks(3);

    // Clock stopped during the reset
    #(core_period_ns * 0.2);
    core_clock_enable = 1'b0;
    for (int i = 0; i < 8; i++) begin
      #(3.1);
      if (req_ready || arr_ready || grant_valid) begin
        scoreboard.error(now, "ready or grant_valid high with the clock stopped in reset");
      end
    end
    core_clock_enable = 1'b1;
    wait_clocks(5);

    // The cap write goes first and the late reports follow at once
    traffic.backlog_enabled = 1'b0;
    reset_caps();
    for (int i = 0; i < traffic.late_reports.size(); i++) begin
      if (i % 2 == 0) begin
        traffic.arr_queue.push_back(traffic.late_reports[i]);
      end
    end
    $display("clock %0d: %0d late reports held by the sources", now, traffic.late_reports.size());
    reload_streams();
    release_core();
    released = now;
    wait_ready();
    wait_clocks(2);
    check_first_transfers(traffic.late_reports.size() > 0);
    reset_traffic();
    wait_clocks(400);

    // Reports for credits granted before the reset arrive after new grants
    for (int i = 0; i < traffic.late_reports.size(); i++) begin
      if (i % 2 == 1) begin
        traffic.arr_queue.push_back(traffic.late_reports[i]);
      end
    end
    wait_clocks(1000);
    check_pacer_rate("after the first core reset", PACED_PORT, now - 1000, now, 4);
    check_ports_granted("after the first core reset", ready_edge);

    // Reset with the clock running and the grant stream held. test_mode is
    // high through the reset, so the pin reaches the flip-flops directly.
    grant_ready_pct = 0;
    wait_clocks(30);
    if (!grant_valid) begin
      scoreboard.error(now, "no grant beat waiting with grant_ready low");
    end
    #(core_period_ns * 0.55);
    test_mode = 1'b1;
    assert_core_reset();
    grant_ready_pct = 100;
    wait_clocks(20);
    traffic.backlog_enabled = 1'b0;
    reset_caps();
    reload_streams();
    release_core();
    wait_ready();
    wait_clocks(2);
    check_first_transfers(1'b0);
    test_mode = 1'b0;
    reset_traffic();
    wait_clocks(1200);
    check_pacer_rate("after the second core reset", PACED_PORT, now - 1000, now, 4);
    check_ports_granted("after the second core reset", ready_edge);
    drain(3000);
  endtask

  // ==========================================================================
  // Reference reset in mid-traffic
  // ==========================================================================

  task automatic test_ref_reset();
    int asserted;
    int released;
    int during;

    power_on();
    reset_caps();
    reset_traffic();
    traffic.return_delay_min = 30;
    traffic.return_delay_max = 200;
    traffic.return_batch     = 1;
    wait_clocks(1200);
    check_pacer_rate("before the reference reset", PACED_PORT, now - 1000, now, 4);

    // No tokens accrue while the reference domain is in reset
    #(1.713);
    ref_rst_n = 1'b0;
    asserted  = now;
    wait_clocks(500);
    during = scoreboard.port_grants_between(PACED_PORT, asserted + 30, now);
    $display("port %0d granted %0d credits during the reference reset", PACED_PORT, during);
    if (during > 5) begin
      scoreboard.error(now, $sformatf("port %0d granted %0d credits with the reference domain in reset", PACED_PORT,
                                   during));
    end

    // Both streams transfer on the first core edge after the release
    req_gap_pct = 100;
    arr_gap_pct = 100;
    wait_clocks(8);
    #(core_period_ns * 0.3);
    traffic.req_queue.push_front(config_record(ADDRESS_CHIP_ID, 12));
    traffic.arr_queue.push_front(arrival_record(0, 0, 0));
    req_gap_pct = 0;
    arr_gap_pct = 0;
    @(posedge core_clk);
    #(0.29);
    ref_rst_n = 1'b1;
    released  = now;
    wait_clocks(2);
    if (last_request_edge != released + 1 || last_arrival_edge != released + 1) begin
      scoreboard.error(now, $sformatf("no transfer on the first core edge after the reference reset (%0d, %0d, %0d)",
                                   released + 1, last_request_edge, last_arrival_edge));
    end
    wait_clocks(300);

    // The fast port spent its bucket during the reset, and the reference
    // count restarts with at least two ticks lost, so no burst may follow
    begin
      int burst;
      int ticks_after;
      burst       = scoreboard.port_grants_between(FAST_PORT, released, now);
      ticks_after = scoreboard.ticks_between(released, now - PIPELINE_MIN);
      $display("port %0d granted %0d credits in the %0d ticks after the reference reset", FAST_PORT, burst,
               ticks_after);
      if (burst * ONE_CREDIT > (ticks_after - 2) * FAST_RATE + ONE_CREDIT) begin
        scoreboard.error(now, $sformatf("port %0d granted %0d credits in %0d ticks after the reference reset",
                                        FAST_PORT, burst, ticks_after));
      end
    end
    wait_clocks(800);
    check_pacer_rate("after the reference reset", PACED_PORT, released + 100, now, 4);

    // A short reset of a few reference periods
    #(0.91);
    ref_rst_n = 1'b0;
    wait_clocks(13);
    #(0.43);
    ref_rst_n = 1'b1;
    released  = now;
    wait_clocks(1100);
    check_pacer_rate("after the short reference reset", PACED_PORT, released + 100, now, 4);
    drain(3000);
  endtask

  // ==========================================================================
  // Cap changes
  // ==========================================================================

  task automatic test_caps();
    int written;
    int late;
    int kept;

    power_on();
    traffic.write_register(ADDRESS_CHIP_ID, 3);
    configure_ports(4096, 255, 8);
    traffic.write_register(ADDRESS_CAP + 2, 4);
    traffic.return_delay_min = 20;
    traffic.return_delay_max = 40;
    traffic.return_batch     = 1;

    // Port 2: cap 4, then 0 until nothing is outstanding, then 8
    for (int s = 0; s < 8; s++) begin
      traffic.send_request(s, 2, 2 + s % 6, 60);
    end
    wait_clocks(500);
    traffic.write_register(ADDRESS_CAP + 2, 0);
    wait_streams_idle(100);
    written = now;
    wait_clocks(500);
    late = scoreboard.port_grants_between(2, written + 60, now);
    if (late != 0) begin
      scoreboard.error(now, $sformatf("port 2 granted %0d credits with its cap at 0", late));
    end
    for (int s = 0; s < 8; s++) begin
      if (traffic.delivered[s][2] != traffic.reported[s][2] || traffic.ungranted(s, 2, 2 + s % 6) == 0) begin
        scoreboard.error(now, $sformatf("source %0d port 2 not drained to zero outstanding with requests left", s));
      end
    end
    traffic.write_register(ADDRESS_CAP + 2, 8);
    wait_streams_idle(100);
    written = now;
    wait_clocks(CAP_PASS + 150);
    for (int s = 0; s < 8; s++) begin
      if (traffic.last_grant_time[s][2] < written) begin
        scoreboard.error(now, $sformatf("source %0d port 2 not granted within %0d clocks of the cap raise", s,
                                     CAP_PASS + 150));
      end
    end
    $display("port 2: %0d grants within %0d clocks of raising the cap from 0", scoreboard.port_grants_between(2,
             written, now), CAP_PASS + 150);

    // Port 4: 31 pairs hold 3 credits, then the cap falls from 8 to 2
    for (int s = 1; s < SOURCES; s++) begin
      traffic.return_hold[s][4] = 1'b1;
      traffic.send_request(s, 4, 3, 3);
    end
    wait_clocks(800);
    for (int s = 1; s < SOURCES; s++) begin
      if (traffic.held[s][4] != 3) begin
        scoreboard.error(now, $sformatf("source %0d port 4 holds %0d credits instead of 3", s, traffic.held[s][4]));
      end
    end
    traffic.return_delay_min = 4;
    traffic.return_delay_max = 6;
    traffic.backlog[0][4][5] = 20;
    traffic.backlog_enabled  = 1'b1;
    for (int s = 1; s < SOURCES; s++) begin
      traffic.send_request(s, 4, 3, 10);
    end
    traffic.write_register(ADDRESS_CAP + 4, 2);
    wait_streams_idle(200);
    written = now;
    wait_clocks(CAP_PASS + 650);
    kept = scoreboard.port_grants_between(4, written + CAP_PASS + 50, written + CAP_PASS + 650);
    $display("port 4: the remaining pair got %0d grants in 600 clocks after the cap pass", kept);
    if (kept < 20) begin
      scoreboard.error(now, $sformatf("port 4 granted its pair under the lowered cap only %0d times in 600 clocks",
                                   kept));
    end
    drain(4000);
    cap_passes();
    drain(4000);
    repeated_cap_writes();
    drain(4000);
    other_port_rewrites();
    drain(4000);
  endtask

  // ==========================================================================
  // Cap passes and bank update slots
  // ==========================================================================

  localparam int PASS_GRANT_LIMIT = CAP_PASS + 48;
  localparam int REWRITE_GAP      = 30;

  // Every pair of the ports in the mask has one credit waiting and none
  // outstanding, so each is granted once its cap is in force
  task automatic check_pass_grants(string label, logic [15:0] ports);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 2 && ports[p]; i++) begin
        int granted;
        granted = traffic.last_grant_time[2 * p + i][p];
        if (granted < cap_write_time[p] || granted > cap_write_time[p] + PASS_GRANT_LIMIT) begin
          scoreboard.error(now, $sformatf("%s: source %0d port %0d granted at clock %0d, cap written at clock %0d",
                                          label, 2 * p + i, p, granted, cap_write_time[p]));
        end
      end
    end
  endtask

  // Lower the caps of the ports in the mask to 0 and give each of their
  // pairs one credit to wait with
  task automatic close_ports(logic [15:0] ports);
    traffic.flood_enabled = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        traffic.write_register(ADDRESS_CAP + p, 0);
      end
    end
    wait_streams_idle(400);
    wait_clocks(CAP_PASS + 60);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 2 && ports[p]; i++) begin
        traffic.send_request(2 * p + i, p, 2 + i, 1);
      end
    end
    wait_streams_idle(400);
    wait_clocks(60);
  endtask

  // One port of every bank is written once and the other is written again
  // every REWRITE_GAP clocks, faster than a pass, with the update queues
  // busy. Each rewrite restarts its own pass, but the port written once must
  // still take effect in time, and updates must keep flowing.
  task automatic rewrite_passes(string label, logic [15:0] rewritten);
    int stretch;
    int moved;
    close_ports(~rewritten);
    traffic.flood_enabled = 1'b1;
    wait_clocks(30);
    for (int p = 0; p < PORTS; p++) begin
      if (rewritten[p]) begin
        traffic.write_register(ADDRESS_CAP + p, 2);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (!rewritten[p]) begin
        traffic.write_register(ADDRESS_CAP + p, 2);
      end
    end
    stretch = now;
    moved   = request_transfers + arrival_transfers;
    for (int step = 0; step < 11; step++) begin
      wait_clocks(REWRITE_GAP);
      for (int p = 0; p < PORTS; p++) begin
        if (rewritten[p]) begin
          traffic.write_register(ADDRESS_CAP + p, 2);
        end
      end
    end
    // Both streams offer a record every clock, spread over all banks, and a
    // bank that alternates passes and updates takes two updates a cycle, so
    // the streams may be held for at most a quarter of the clocks
    moved = request_transfers + arrival_transfers - moved;
    $display("%s: %0d records transferred in %0d clocks of repeated passes", label, moved, now - stretch);
    if (2 * moved < 3 * (now - stretch)) begin
      scoreboard.error(now, $sformatf("%s: only %0d records transferred in %0d clocks of repeated passes", label,
                                      moved, now - stretch));
    end
    wait_clocks(60);
    check_pass_grants(label, ~rewritten);
  endtask

  task automatic cap_passes();
    for (int p = 0; p < PORTS; p++) begin
      traffic.write_register(ADDRESS_RATE + p, 8192);
      traffic.write_register(ADDRESS_DEPTH + p, 255);
    end
    traffic.return_delay_min = 4;
    traffic.return_delay_max = 20;
    close_ports('1);

    // Both ports of every bank written back to back
    traffic.flood_request_ports = '1;
    traffic.flood_arrival_ports = '1;
    traffic.flood_enabled       = 1'b1;
    wait_clocks(30);
    for (int p = 0; p < PORTS; p++) begin
      traffic.write_register(ADDRESS_CAP + p, 2);
    end
    wait_clocks(PASS_GRANT_LIMIT + 20);
    check_pass_grants("caps of both ports written back to back", '1);

    rewrite_passes("odd ports rewritten", 16'hAAAA);
    rewrite_passes("even ports rewritten", 16'h5555);
    traffic.flood_enabled = 1'b0;
    wait_streams_idle(400);
    wait_clocks(CAP_PASS + 60);

    // With no pass under way a bank takes an update in each of its four
    // update slots, two thirds of the clocks, however many are offered
    for (int round = 0; round < 4; round++) begin
      int requests;
      int arrivals;
      traffic.flood_request_ports = 16'h0003 << (2 * round);
      traffic.flood_arrival_ports = 16'h0003 << (2 * round + 8);
      traffic.flood_enabled       = 1'b1;
      wait_clocks(40);
      requests = request_transfers;
      arrivals = arrival_transfers;
      wait_clocks(150);
      requests = request_transfers - requests;
      arrivals = arrival_transfers - arrivals;
      $display("banks %0d and %0d took %0d requests and %0d reports in 150 clocks", round, round + 4, requests,
               arrivals);
      if (requests < 95 || arrivals < 95) begin
        scoreboard.error(now, $sformatf("banks %0d and %0d took %0d requests and %0d reports in 150 clocks",
                                        round, round + 4, requests, arrivals));
      end
      traffic.flood_enabled = 1'b0;
      wait_streams_idle(100);
      wait_clocks(30);
    end
  endtask

  // ==========================================================================
  // Cap rewrites on one bank
  // ==========================================================================

  localparam int REWRITE_PORT  = 14;
  localparam int REPEAT_GAP    = 21;
  localparam int REPEAT_WRITES = 40;
  localparam int GRANT_FOLLOW  = 150;

  int first_grant    [SOURCES][PORTS];
  int delivered_mark [SOURCES][PORTS];

  // Every pair is in force CAP_PASS clocks after the write. The last of n
  // waiting pairs is then matched in a cycle started within 6n clocks, and
  // its word leaves within that cycle's 6 clocks and the 7 after its last
  // accept.
  function automatic int pairs_granted_limit(int pairs);
    return CAP_PASS + 6 * pairs + 13;
  endfunction

  function automatic void mark_first_grants();
    for (int s = 0; s < SOURCES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        first_grant[s][p]    = -1;
        delivered_mark[s][p] = traffic.delivered[s][p];
      end
    end
  endfunction

  // Polled every clock. A pair's next grant comes two cycles after its
  // first at the earliest, so last_grant_time still holds the first.
  task automatic follow_first_grants(int clocks);
    repeat (clocks) begin
      @(posedge core_clk);
      for (int s = 0; s < SOURCES; s++) begin
        for (int p = 0; p < PORTS; p++) begin
          if (first_grant[s][p] < 0 && traffic.delivered[s][p] > delivered_mark[s][p]) begin
            first_grant[s][p] = traffic.last_grant_time[s][p];
          end
        end
      end
    end
  endtask

  // Sent ahead of queued records, so that the writes keep their spacing
  // while the flood holds the request stream
  function automatic void send_cap_first(int port, int value);
    traffic.req_queue.push_front(config_record(ADDRESS_CAP + port, value));
  endfunction

  function automatic void check_cap_sent(string label, int port, int written, int closed);
    if (written <= closed) begin
      scoreboard.error(now, $sformatf("%s: cap write to port %0d not transferred within %0d clocks", label, port,
                                      REPEAT_GAP));
    end
  endfunction

  function automatic void check_first_grants(string label, int port, logic [31:0] sources, int written,
                                             int limit);
    int granted;
    int latest;
    granted = 0;
    latest  = 0;
    for (int s = 0; s < SOURCES; s++) begin
      if (sources[s]) begin
        int delay;
        delay = first_grant[s][port] - written;
        if (first_grant[s][port] < 0) begin
          scoreboard.error(now, $sformatf("%s: source %0d port %0d not granted since the cap write at clock %0d",
                                          label, s, port, written));
        end else begin
          granted++;
          if (delay > latest) begin
            latest = delay;
          end
          if (delay < 0 || delay > limit) begin
            scoreboard.error(now, $sformatf("%s: source %0d port %0d first granted %0d clocks after the cap write at clock %0d, limit %0d",
                                            label, s, port, delay, written, limit));
          end
        end
      end
    end
    $display("%s: %0d pairs granted, last %0d clocks after the first write", label, granted, latest);
  endfunction

  // Cap 0 on the ports, in force on return
  task automatic close_rewrite_ports(logic [15:0] ports, output int closed);
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        traffic.write_register(ADDRESS_CAP + p, 0);
      end
    end
    wait_streams_idle(400);
    wait_clocks(CAP_PASS + 60);
    closed = now;
  endtask

  task automatic check_port_closed(string label, int port, int closed);
    int seen;
    seen = scoreboard.port_grants_between(port, closed, now);
    if (seen != 0) begin
      scoreboard.error(now, $sformatf("%s: port %0d granted %0d credits at a cap of 0", label, port, seen));
    end
  endtask

  // Every pair of one port waits at cap 0, and the raised cap is written
  // again every REPEAT_GAP clocks, faster than a pass, with nothing else
  // sent. Every pair must be granted while the writes go on.
  task automatic repeated_cap_writes();
    int closed;
    int written;

    for (int p = 0; p < PORTS; p++) begin
      traffic.write_register(ADDRESS_RATE + p, 'hFFFF);
      traffic.write_register(ADDRESS_DEPTH + p, 255);
      traffic.write_register(ADDRESS_CAP + p, 'hFFFF);
    end
    close_rewrite_ports(16'h0001 << REWRITE_PORT, closed);
    for (int s = 0; s < SOURCES; s++) begin
      traffic.return_hold[s][REWRITE_PORT] = 1'b1;
      traffic.send_request(s, REWRITE_PORT, s % CLASSES, 2);
    end
    wait_streams_idle(400);
    wait_clocks(400);
    check_port_closed("cap rewrites", REWRITE_PORT, closed);

    mark_first_grants();
    written = -1;
    for (int write = 0; write < REPEAT_WRITES; write++) begin
      send_cap_first(REWRITE_PORT, 'hFFFF);
      follow_first_grants(REPEAT_GAP);
      if (write == 0) begin
        written = cap_write_time[REWRITE_PORT];
      end
    end
    check_cap_sent("cap rewrites", REWRITE_PORT, written, closed);
    follow_first_grants(GRANT_FOLLOW);
    check_first_grants("cap rewrites", REWRITE_PORT, '1, written, pairs_granted_limit(SOURCES));
    for (int s = 0; s < SOURCES; s++) begin
      traffic.release_held(s, REWRITE_PORT);
    end
  endtask

  // The odd port of the bank is written every REPEAT_GAP clocks and the
  // even port once, while the flood keeps the bank's queue full. Each port
  // waits with 16 sources of its own, so that both match a pair a cycle.
  task automatic other_port_rewrites();
    string       once_label;
    string       again_label;
    int          closed;
    int          written_first;
    int          written_once;
    int          stretch;
    int          moved;
    int          writes;
    logic [31:0] even_sources;

    once_label   = $sformatf("port %0d written once", REWRITE_PORT);
    again_label  = $sformatf("port %0d rewritten", REWRITE_PORT + 1);
    even_sources = 32'h5555_5555;
    close_rewrite_ports(16'h0003 << REWRITE_PORT, closed);
    for (int s = 0; s < SOURCES; s++) begin
      traffic.return_hold[s][REWRITE_PORT + s % 2] = 1'b1;
      traffic.send_request(s, REWRITE_PORT + s % 2, 2 + s % 6, 1);
    end
    wait_streams_idle(400);
    wait_clocks(60);
    check_port_closed(once_label, REWRITE_PORT, closed);
    check_port_closed(again_label, REWRITE_PORT + 1, closed);

    mark_first_grants();
    traffic.flood_request_ports = 16'h0003 << REWRITE_PORT;
    traffic.flood_arrival_ports = 16'h0003 << REWRITE_PORT;
    traffic.flood_enabled       = 1'b1;
    follow_first_grants(30);
    stretch       = now;
    moved         = request_transfers + arrival_transfers;
    written_first = -1;
    written_once  = -1;
    writes        = 0;
    for (int write = 0; write < 30; write++) begin
      send_cap_first(REWRITE_PORT + 1, 'hFFFF);
      writes++;
      if (write == 3) begin
        send_cap_first(REWRITE_PORT, 'hFFFF);
        writes++;
      end
      follow_first_grants(REPEAT_GAP);
      if (write == 0) begin
        written_first = cap_write_time[REWRITE_PORT + 1];
      end
      if (write == 3) begin
        written_once = cap_write_time[REWRITE_PORT];
      end
    end
    check_cap_sent(again_label, REWRITE_PORT + 1, written_first, closed);
    check_cap_sent(once_label, REWRITE_PORT, written_once, closed);

    // A bank with queued entries takes one in at least every other update
    // slot, a third of the clocks, with both passes under way
    moved = request_transfers + arrival_transfers - moved - writes;
    $display("%s: bank %0d took %0d updates in %0d clocks", again_label, REWRITE_PORT / 2, moved, now - stretch);
    if (4 * moved < now - stretch) begin
      scoreboard.error(now, $sformatf("%s: bank %0d took only %0d updates in %0d clocks", again_label,
                                      REWRITE_PORT / 2, moved, now - stretch));
    end
    traffic.flood_enabled = 1'b0;
    follow_first_grants(GRANT_FOLLOW);
    check_first_grants(once_label, REWRITE_PORT, even_sources, written_once, pairs_granted_limit(16));
    check_first_grants(again_label, REWRITE_PORT + 1, ~even_sources, written_first, pairs_granted_limit(16));
    wait_streams_idle(400);
    for (int s = 0; s < SOURCES; s++) begin
      traffic.release_held(s, REWRITE_PORT + s % 2);
    end
  endtask

  // ==========================================================================
  // Counter limits and configuration writes against traffic
  // ==========================================================================

  // Large quanta on classes 2 to 7, two classes or three a pair and every
  // class on every bank, loaded while the ports are paused. A full round of
  // each class is granted before the next, so each grant's class checks
  // every bit of the deficits it passes through.
  task automatic deficit_rounds();
    int quanta [CLASSES] = '{1, 1, 130, 70, 90, 100, 129, 80};

    pause_value = '1;
    for (int c = 2; c < CLASSES; c++) begin
      traffic.write_register(ADDRESS_QUANTUM + c, quanta[c]);
    end
    for (int p = 0; p < PORTS; p++) begin
      traffic.write_register(ADDRESS_RATE + p, 8192);
      traffic.write_register(ADDRESS_CAP + p, 1000);
      if (p % 2 == 0) begin
        traffic.send_request(p, p, 2, quanta[2] + 5);
        traffic.send_request(p, p, 3, quanta[3] + 5);
        traffic.send_request(p + 16, p, 4, quanta[4] + 5);
        traffic.send_request(p + 16, p, 5, quanta[5] + 5);
      end else begin
        traffic.send_request(p, p, 6, quanta[6] + 5);
        traffic.send_request(p, p, 7, quanta[7] + 5);
        traffic.send_request(p + 16, p, 1, 3);
        traffic.send_request(p + 16, p, 3, quanta[3] + 5);
        traffic.send_request(p + 16, p, 5, quanta[5] + 5);
      end
    end
    wait_streams_idle(400);
    wait_clocks(CAP_PASS);
    pause_value = '0;
    wait_quiet(4000);
    if (scoreboard.undrained(now) > 0) begin
      scoreboard.error(now, "credits of the deficit rounds never granted");
    end
  endtask

  // The complement of the quanta above, so that every quantum bit is seen
  // at 0 and at 1. Each pair holds one class past its quantum and a few
  // credits of the next class, which keeps each port's round short.
  task automatic complement_rounds();
    int quanta [CLASSES] = '{1, 1, 125, 185, 165, 155, 126, 175};

    pause_value = '1;
    for (int c = 2; c < CLASSES; c++) begin
      traffic.write_register(ADDRESS_QUANTUM + c, quanta[c]);
    end
    for (int p = 0; p < PORTS; p++) begin
      int first;
      first = 2 + p % 6;
      traffic.write_register(ADDRESS_RATE + p, 8192);
      traffic.write_register(ADDRESS_CAP + p, 1000);
      traffic.send_request(p, p, first, quanta[first] + 5);
      traffic.send_request(p, p, 2 + (p + 1) % 6, 3);
    end
    wait_streams_idle(400);
    wait_clocks(CAP_PASS);
    pause_value = '0;
    wait_quiet(4000);
    if (scoreboard.undrained(now) > 0) begin
      scoreboard.error(now, "credits of the complement rounds never granted");
    end
  endtask

  task automatic test_limits();
    int start;

    power_on();
    traffic.write_register(ADDRESS_CHIP_ID, 21);
    configure_ports(4096, 255, 1000);
    traffic.write_register(ADDRESS_CAP + 7, 4);
    traffic.return_delay_min = 20;
    traffic.return_delay_max = 120;
    traffic.return_batch     = 1;

    // Requests past 255 while the port is paused
    pause_value = 16'h0040;
    wait_clocks(10);
    traffic.send_request(9, 6, 4, 200);
    traffic.send_request(9, 6, 4, 200);
    traffic.send_request(10, 6, 0, 255);
    traffic.send_request(10, 6, 0, 1);
    for (int i = 0; i < 30; i++) begin
      traffic.send_request(11, 6, 7, 10);
    end
    wait_streams_idle(200);
    wait_clocks(UPDATE_LATENCY + 100);
    pause_value = '0;

    // Oversized arrival reports, outstanding held at zero
    traffic.return_hold[12][7] = 1'b1;
    traffic.return_hold[13][7] = 1'b1;
    traffic.send_request(12, 7, 2, 10);
    traffic.arr_queue.push_back(arrival_record(13, 7, 50));
    traffic.arr_queue.push_back(arrival_record(13, 7, 0));
    wait_clocks(200);
    if (traffic.held[12][7] != 4) begin
      scoreboard.error(now, $sformatf("source 12 port 7 granted %0d credits at cap 4", traffic.held[12][7]));
    end
    traffic.arr_queue.push_back(arrival_record(12, 7, 200));
    traffic.held[12][7] = 0;
    traffic.send_request(13, 7, 1, 4);
    wait_clocks(200);
    if (traffic.held[12][7] != 4 || traffic.held[13][7] != 4) begin
      scoreboard.error(now, $sformatf("after oversized reports sources 12 and 13 hold %0d and %0d credits, expected 4",
                                   traffic.held[12][7], traffic.held[13][7]));
    end
    traffic.arr_queue.push_back(arrival_record(12, 7, 255));
    traffic.held[12][7] = 0;
    wait_clocks(100);

    // Chip identifier and quantum writes against backlogged traffic
    for (int s = 0; s < SOURCES; s++) begin
      for (int p = 0; p < 6; p++) begin
        traffic.backlog[s][p][2 + (s + p) % 6] = 4;
        traffic.backlog[s][p][2 + (s + 2 * p + 1) % 6] = 4;
      end
    end
    traffic.backlog_enabled = 1'b1;
    wait_clocks(300);
    traffic.write_register(ADDRESS_QUANTUM + 2, 3);
    traffic.write_register(ADDRESS_QUANTUM + 5, 0);
    traffic.write_register(ADDRESS_CHIP_ID, 30);
    wait_clocks(150);
    traffic.write_register(ADDRESS_CHIP_ID, 10);
    traffic.write_register(ADDRESS_QUANTUM + 7, 9);
    wait_clocks(150);
    traffic.write_register(ADDRESS_QUANTUM + 3, 255);
    traffic.write_register(ADDRESS_CHIP_ID, 31);
    wait_clocks(300);

    // Unlisted addresses and discarded record types change nothing
    traffic.write_register('h0001, 7);
    traffic.write_register('h0020, 8);
    traffic.write_register('h1000, 9);
    traffic.write_register('h0011, 0);
    traffic.write_register('h0018, 0);
    traffic.write_register('h00FF, 0);
    traffic.write_register('h0110, 0);
    traffic.write_register('h0111, 0);
    traffic.write_register('h0210, 0);
    traffic.write_register('h0212, 0);
    traffic.write_register('h0310, 0);
    traffic.write_register('h0313, 0);
    traffic.write_register('h0400, 0);
    traffic.write_register('h1300, 0);
    traffic.write_register('h8300, 0);
    traffic.write_register('h8304, 0);
    traffic.write_register('hFFFF, 0);
    traffic.req_queue.push_back(retyped(config_record(ADDRESS_CAP + 1, 0), 2'b00));
    traffic.req_queue.push_back(retyped(config_record(ADDRESS_CHIP_ID, 1), 2'b11));
    traffic.req_queue.push_back(retyped(request_record(0, 0, 0, 255), 2'b00));
    traffic.req_queue.push_back(retyped(request_record(1, 1, 0, 255), 2'b11));
    traffic.write_register(ADDRESS_CAP + 5, 'hFFFF_0003);
    wait_requests_sent(200);
    start = now;
    wait_clocks(400);

    // Every backlogged port still granted, with the identifier written last
    for (int p = 0; p < 6; p++) begin
      if (scoreboard.port_grants_between(p, start + 100, now) == 0) begin
        scoreboard.error(now, $sformatf("port %0d not granted after writes to unlisted addresses", p));
      end
    end
    if (traffic.last_chip != 31) begin
      scoreboard.error(now, $sformatf("grant words carry chip identifier %0d, 31 was written last", traffic.last_chip));
    end
    drain(5000);
    deficit_rounds();
    drain(5000);
    complement_rounds();
    drain(5000);
    update_bursts();
    drain(5000);
  endtask

  // ==========================================================================
  // Update bursts to one bank
  // ==========================================================================

  localparam int BURST_PORT    = 14;
  localparam int BURST_RECORDS = 6 * UPDATE_QUEUE_DEPTH + 12;
  localparam int BURST_MIN     = 3 * UPDATE_QUEUE_DEPTH;

  // The bank takes four updates in every six clocks, so over a burst its
  // takes can run two ahead of two thirds of the records, and the hold can
  // come up to 6 records after 3D. A later hold means a deeper queue than
  // UPDATE_QUEUE_DEPTH states.
  localparam int BURST_MAX     = 3 * UPDATE_QUEUE_DEPTH + 6;

  task automatic wait_inputs_idle(int limit);
    int start;
    start = now;
    while (traffic.req_queue.size() > 0 || traffic.arr_queue.size() > 0 || traffic.return_fifo.size() > 0 ||
           req_valid || arr_valid) begin
      @(posedge core_clk);
      if (now - start > limit) begin
        scoreboard.error(now, "input streams did not drain");
        return;
      end
    end
  endtask

  // Records transferred on one stream before it is first held with valid
  // high. Sampled between edges, where valid and ready are settled for the
  // edge to come.
  task automatic count_until_held(bit arrival, output int count, output int first_edge);
    int start;
    count      = 0;
    first_edge = -1;
    start      = now;
    forever begin
      bit valid;
      bit ready;
      @(negedge core_clk);
      valid = arrival ? arr_valid : req_valid;
      ready = arrival ? arr_ready : req_ready;
      if (valid && ready) begin
        if (count == 0) begin
          first_edge = now + 1;
        end
        count++;
      end else if (valid || count > 0 || now - start > 100) begin
        break;
      end
    end
  endtask

  // One record a clock for one bank, of 0 or 1 credit, from idle, on one
  // stream alone, starting once at every phase of the grant cycle. The
  // port's grants are held at the sources during the request bursts, and
  // the arrival bursts report them.
  task automatic update_bursts();
    string    label;
    int       fewest;
    int       most;
    bit [5:0] phases;

    traffic.write_register(ADDRESS_CAP + BURST_PORT, 4000);
    for (int s = 0; s < SOURCES; s++) begin
      traffic.return_hold[s][BURST_PORT] = 1'b1;
    end
    wait_inputs_idle(400);
    wait_clocks(CAP_PASS + 60);

    for (int stream = 0; stream < 2; stream++) begin
      label  = stream == 0 ? "request bursts" : "arrival bursts";
      fewest = 1 << 30;
      most   = 0;
      phases = '0;
      for (int phase = 0; phase < 6; phase++) begin
        int count;
        int first_edge;

        wait_inputs_idle(400);
        wait_clocks(60);
        while ((now - ready_edge) % 6 != phase) begin
          wait_clocks(1);
        end
        for (int i = 0; i < BURST_RECORDS; i++) begin
          int source;
          int credits;
          source  = traffic.random_range(0, SOURCES - 1);
          credits = traffic.random_range(0, 1);
          if (stream == 0) begin
            traffic.send_request(source, BURST_PORT, traffic.random_range(0, CLASSES - 1), credits);
          end else begin
            credits = traffic.held[source][BURST_PORT] > 0 ? credits : 0;
            traffic.held[source][BURST_PORT]     -= credits;
            traffic.reported[source][BURST_PORT] += credits;
            traffic.arr_queue.push_back(arrival_record(source, BURST_PORT, credits));
          end
        end
        count_until_held(stream == 1, count, first_edge);
        if (first_edge >= 0) begin
          phases[(first_edge - ready_edge) % 6] = 1'b1;
        end
        fewest = count < fewest ? count : fewest;
        most   = count > most ? count : most;
        if (count < BURST_MIN || count > BURST_MAX) begin
          scoreboard.error(now, $sformatf("%s: held after %0d records from clock %0d, expected %0d to %0d at UPDATE_QUEUE_DEPTH %0d",
                                          label, count, first_edge, BURST_MIN, BURST_MAX, UPDATE_QUEUE_DEPTH));
        end
      end
      $display("%s to one bank: held after %0d to %0d records over the six start phases, at least %0d required",
               label, fewest, most, BURST_MIN);
      if (phases != '1) begin
        scoreboard.error(now, $sformatf("%s: start phases %b, all six required", label, phases));
      end
    end
    wait_inputs_idle(400);
    for (int s = 0; s < SOURCES; s++) begin
      traffic.release_held(s, BURST_PORT);
    end
  endtask

  // ==========================================================================
  // Pacing and pause
  // ==========================================================================

  task automatic test_pacing();
    int start;
    int pause_grants;

    power_on();
    traffic.write_register(ADDRESS_RATE + 12, 0);
    traffic.write_register(ADDRESS_CHIP_ID, 17);
    configure_ports(4096, 8, 1000);
    traffic.write_register(ADDRESS_RATE + 12, 0);
    traffic.write_register(ADDRESS_DEPTH + 8, 1);
    traffic.write_register(ADDRESS_DEPTH + 9, 2);
    traffic.write_register(ADDRESS_RATE + 10, 1280);
    traffic.write_register(ADDRESS_DEPTH + 10, 4);
    traffic.write_register(ADDRESS_RATE + 11, 700);
    traffic.write_register(ADDRESS_DEPTH + 11, 1);
    traffic.write_register(ADDRESS_DEPTH + 13, 8);
    traffic.return_delay_min = 10;
    traffic.return_delay_max = 60;
    traffic.return_batch     = 1;
    for (int s = 0; s < SOURCES; s++) begin
      for (int p = 8; p < 14; p++) begin
        traffic.backlog[s][p][(s + p) % CLASSES] = 3;
      end
    end
    traffic.backlog_enabled = 1'b1;
    wait_clocks(200);
    scoreboard.port_single_credit[8]  = 1'b1;
    scoreboard.port_single_credit[11] = 1'b1;

    // Port 13 paused in random stretches
    for (int step = 0; step < 40; step++) begin
      pause_value[13] = ~pause_value[13];
      pause_value[14] = traffic.random_next();
      wait_clocks(traffic.random_range(3, 80));
    end
    pause_value = '0;
    start       = now;
    wait_clocks(1500);
    check_pacer_rate("rate 1280, depth 4", 10, start, now, 4);
    check_pacer_rate("rate 700, depth 1", 11, start, now, 1);
    $display("port 8 (depth 1) %0d grants, port 9 (depth 2) %0d grants, %0d matches in consecutive cycles",
             scoreboard.port_grants_between(8, start, now), scoreboard.port_grants_between(9, start, now),
             scoreboard.consecutive_port_matches[9]);
    if (scoreboard.consecutive_port_matches[9] < 20) begin
      scoreboard.error(now, $sformatf("port 9 with two credits matched in consecutive cycles only %0d times",
                                   scoreboard.consecutive_port_matches[9]));
    end
    if (scoreboard.port_grants_between(12, 0, now) > 6) begin
      scoreboard.error(now, "port 12 at rate 0 granted more than the credits of its first ticks");
    end

    // Long pause of a backlogged port
    pause_value[13] = 1'b1;
    start           = now;
    wait_clocks(300);
    pause_grants = scoreboard.port_grants_between(13, start + 20, now);
    if (pause_grants != 0) begin
      scoreboard.error(now, $sformatf("paused port 13 granted %0d credits", pause_grants));
    end
    pause_value[13] = 1'b0;
    start           = now;
    wait_clocks(100);
    if (scoreboard.port_grants_between(13, start, now) == 0) begin
      scoreboard.error(now, "port 13 not granted after its pause ended");
    end
    scoreboard.port_single_credit[8]  = 1'b0;
    scoreboard.port_single_credit[11] = 1'b0;
    drain(4000);
  endtask

  // ==========================================================================
  // Per-port registers
  // ==========================================================================

  // Each port has two sources of its own, so only its registers limit it
  function automatic int own_source(int port, int index);
    return port + 16 * index;
  endfunction

  // Grants against ticks x RATE / 4096, within one bucket depth plus one
  task automatic check_port_rate(int port, int from, int to, int depth);
    int seen;
    int expected;
    seen     = scoreboard.port_grants_between(port, from, to);
    expected = expected_grants(port, from - 12, to - 12);
    $display("port %0d at rate %0d granted %0d credits in clocks %0d to %0d, rate allows %0d", port,
             scoreboard.rate_history[port].current(), seen, from, to, expected);
    if (seen < expected - depth - 1 || seen > expected + depth + 1) begin
      scoreboard.error(now, $sformatf("port %0d granted %0d credits against %0d from its rate", port, seen,
                                      expected));
    end
  endtask

  task automatic test_ports();
    int start;

    power_on();
    traffic.write_register(ADDRESS_CHIP_ID, 22);
    traffic.return_delay_min = 10;
    traffic.return_delay_max = 40;
    traffic.return_batch     = 1;

    // A distinct cap on every port, held by each of its pairs exactly. The
    // last write carries other data, so a register that loads on another
    // port's write shows.
    for (int p = 0; p < PORTS; p++) begin
      traffic.write_register(ADDRESS_RATE + p, 8192);
      traffic.write_register(ADDRESS_DEPTH + p, 255);
      traffic.write_register(ADDRESS_CAP + p, p + 1);
    end
    traffic.write_register(ADDRESS_CHIP_ID, 'h0000_A5C3);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 2; i++) begin
        traffic.return_hold[own_source(p, i)][p] = 1'b1;
        traffic.send_request(own_source(p, i), p, (p + i) % CLASSES, 20);
      end
    end
    wait_streams_idle(200);
    wait_clocks(600);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 2; i++) begin
        if (traffic.held[own_source(p, i)][p] != p + 1) begin
          scoreboard.error(now, $sformatf("source %0d port %0d holds %0d credits at a cap of %0d", own_source(p, i), p,
                                          traffic.held[own_source(p, i)][p], p + 1));
        end
        traffic.release_held(own_source(p, i), p);
      end
    end

    // A distinct rate on every port, below one grant a cycle, with a depth
    // that the bucket never reaches, so every tick is granted
    for (int p = 0; p < PORTS; p++) begin
      traffic.write_register(ADDRESS_RATE + p, 1000 + 147 * p + (37 * p) % 41);
      traffic.write_register(ADDRESS_DEPTH + p, 4);
      traffic.write_register(ADDRESS_CAP + p, 1000);
      for (int i = 0; i < 2; i++) begin
        traffic.backlog[own_source(p, i)][p][(p + i) % CLASSES] = 24;
      end
    end
    traffic.write_register(ADDRESS_CHIP_ID, 'h0000_3E1D);
    traffic.backlog_enabled = 1'b1;
    wait_streams_idle(200);
    wait_clocks(300);
    start = now;
    wait_clocks(5000);
    for (int p = 0; p < PORTS; p++) begin
      check_port_rate(p, start, now, 4);
    end

    // A distinct depth on every port. The buckets fill while the ports are
    // paused, the rate then drops to 0, and each port must be granted
    // exactly its depth.
    pause_value = '1;
    for (int p = 0; p < PORTS; p++) begin
      traffic.write_register(ADDRESS_RATE + p, 'hFFFF);
      traffic.write_register(ADDRESS_DEPTH + p, 2 + p);
    end
    wait_streams_idle(200);
    wait_clocks(60);
    for (int p = 0; p < PORTS; p++) begin
      traffic.write_register(ADDRESS_RATE + p, 0);
    end
    traffic.write_register(ADDRESS_CHIP_ID, 'h0000_7F5A);
    wait_streams_idle(200);
    wait_clocks(60);
    start       = now;
    pause_value = '0;
    wait_clocks(300);
    for (int p = 0; p < PORTS; p++) begin
      int seen;
      seen = scoreboard.port_grants_between(p, start, now);
      if (seen != 2 + p) begin
        scoreboard.error(now, $sformatf("port %0d granted %0d credits from a full bucket of depth %0d at rate 0", p,
                                        seen, 2 + p));
      end
    end

    // Depth 1 on every port: a match every other cycle, never two running
    for (int p = 0; p < PORTS; p++) begin
      traffic.write_register(ADDRESS_DEPTH + p, 1);
      traffic.write_register(ADDRESS_RATE + p, 8192);
    end
    traffic.write_register(ADDRESS_CHIP_ID, 'h0000_1234);
    wait_streams_idle(200);
    wait_clocks(60);
    for (int p = 0; p < PORTS; p++) begin
      scoreboard.port_single_credit[p] = 1'b1;
    end
    start = now;
    wait_clocks(600);
    for (int p = 0; p < PORTS; p++) begin
      int seen;
      scoreboard.port_single_credit[p] = 1'b0;
      seen = scoreboard.port_grants_between(p, start, now);
      if (seen < 48 || seen > 51) begin
        scoreboard.error(now, $sformatf("port %0d at depth 1 granted %0d credits in 100 cycles", p, seen));
      end
    end

    // Depth 0 in mid-traffic empties every bucket, and the spends of matches
    // still in flight must leave it at 0 instead of wrapping. With rate 0 and
    // depth 4 after that, no port may be granted again.
    for (int p = 0; p < PORTS; p++) begin
      traffic.write_register(ADDRESS_DEPTH + p, 0);
    end
    wait_streams_idle(200);
    wait_clocks(40);
    start = now;
    wait_clocks(100);
    for (int p = 0; p < PORTS; p++) begin
      traffic.write_register(ADDRESS_RATE + p, 0);
      traffic.write_register(ADDRESS_DEPTH + p, 4);
    end
    traffic.write_register(ADDRESS_CHIP_ID, 'h0000_0C0D);
    wait_streams_idle(200);
    wait_clocks(200);
    for (int p = 0; p < PORTS; p++) begin
      int seen;
      seen = scoreboard.port_grants_between(p, start, now);
      if (seen != 0) begin
        scoreboard.error(now, $sformatf("port %0d granted %0d credits after depth 0 emptied its bucket", p, seen));
      end
    end
    drain(5000);
  endtask

  // ==========================================================================
  // Exact matches
  // ==========================================================================

  localparam int MATCH_SETTLE = 60;
  localparam int FIRST_WORD   = 32;

  function automatic void load_pair(int source, int port, int credits);
    traffic.send_request(source, port, (source + 3 * port) % CLASSES, credits);
    predictor.remaining[source][port] += credits;
  endfunction

  // Zero-credit requests to pairs outside the phase leave them ineligible
  function automatic void load_empty_requests(int offset);
    for (int p = 0; p < PORTS; p++) begin
      int source;
      source = (5 * p + offset) % SOURCES;
      if (predictor.remaining[source][p] == 0) begin
        traffic.send_request(source, p, (source + p) % CLASSES, 0);
      end
    end
  endfunction

  // The credits of the phase are queued while every port is paused. Once
  // they are all in the counters the ports are released together, and the
  // matches of every cycle from the first that carries a grant must be the
  // predicted ones.
  task automatic matching_phase(string label, int hold_start [$], int hold_length [$]);
    int cycles;
    int started;
    int limit;
    int hold;
    int mismatches;

    wait_streams_idle(3000);
    wait_clocks(MATCH_SETTLE);
    cycles                   = predictor.plan();
    predictor.first_sequence = scoreboard.max_sequence + 1;
    predicting               = 1'b1;
    pause_value              = '0;
    started                  = now;
    limit                    = 12 * cycles + 300;
    foreach (hold_length[i]) begin
      limit += hold_length[i];
    end

    hold = 0;
    while (!predictor.done() && now - started < limit) begin
      @(posedge core_clk);
      if (hold < hold_start.size() && now - started == hold_start[hold]) begin
        grant_ready_pct = 0;
      end
      if (hold < hold_start.size() && now - started == hold_start[hold] + hold_length[hold]) begin
        grant_ready_pct = 100;
        hold++;
      end
    end
    grant_ready_pct = 100;
    wait_clocks(40);
    pause_value = '1;
    wait_clocks(24);
    predicting = 1'b0;

    if (predictor.first_time >= 0 && predictor.first_time - started > FIRST_WORD) begin
      scoreboard.error(now, $sformatf("%s: first grant %0d clocks after the ports were released", label,
                                      predictor.first_time - started));
    end
    mismatches = predictor.compare(scoreboard, now, label);
    $display("%s: %0d cycles of matches from cycle %0d, %0d differences", label, cycles,
             predictor.start_sequence(), mismatches);
  endtask

  task automatic test_matching();
    int none         [$];
    int hold_start   [$];
    int hold_length  [$];

    power_on();
    traffic.write_register(ADDRESS_CHIP_ID, 14);
    configure_ports(8192, 255, 4000);
    traffic.return_delay_min = 4;
    traffic.return_delay_max = 30;
    traffic.return_batch     = 1;
    pause_value              = '1;

    // Each port alone with four sources, eight ports at a time
    for (int group = 0; group < 2; group++) begin
      for (int p = 8 * group; p < 8 * group + 8; p++) begin
        for (int i = 0; i < 4; i++) begin
          load_pair(group == 0 ? p + 8 * i : 4 * (p - 8) + i, p, 2 + i);
        end
      end
      load_empty_requests(group);
      matching_phase($sformatf("port rotation %0d", group), none, none);
    end

    // Each source alone on four ports, four sources at a time
    for (int group = 0; group < 2; group++) begin
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 4; i++) begin
          load_pair(8 * k + 3 * group + 1, k + 4 * i, 2 + i);
        end
      end
      load_empty_requests(2 + group);
      matching_phase($sformatf("source rotation %0d", group), none, none);
    end

    // Contention. Credits rise with the source number on each port, or with
    // the port number for each source, so that the lowest pair left moves
    // up as pairs run out and the arbiters start from many pointers.
    for (int j = 0; j < 4; j++) begin
      for (int s = 0; s < SOURCES; s++) begin
        int rank;
        rank = 0;
        for (int p = 0; p < PORTS; p++) begin
          if ((p + s / 2 + j) % 4 == 0) begin
            rank++;
            load_pair(s, p, rank);
          end
        end
      end
      load_empty_requests(4 + j);
      matching_phase($sformatf("sources on four ports %0d", j), none, none);
    end
    for (int j = 0; j < 8; j++) begin
      for (int p = 0; p < PORTS; p++) begin
        int rank;
        rank = 0;
        for (int s = 0; s < SOURCES; s++) begin
          if ((2 * p + s + j) % 8 == 0) begin
            rank++;
            load_pair(s, p, rank);
          end
        end
      end
      load_empty_requests(8 + j);
      matching_phase($sformatf("ports with four sources %0d", j), none, none);
    end

    // Sixteen matches a cycle with the grant stream held for long stretches,
    // so that the packer must stop the cycles instead of losing words
    for (int p = 0; p < PORTS; p++) begin
      load_pair(p, p, 30);
      load_pair(p + 16, p, 30);
    end
    hold_start  = '{30, 150, 420};
    hold_length = '{60, 200, 90};
    matching_phase("held grant stream", hold_start, hold_length);

    // Ports at a cap of two. A pair whose returns are held stops at the cap
    // with credits left, and later requests must leave it ineligible.
    for (int p = 0; p < PORTS; p++) begin
      traffic.write_register(ADDRESS_CAP + p, 2);
      predictor.cap[p] = 2;
    end
    wait_streams_idle(200);
    wait_clocks(CAP_PASS);
    for (int p = 0; p < PORTS; p++) begin
      traffic.return_hold[(3 * p + 1) % SOURCES][p] = 1'b1;
      predictor.hold((3 * p + 1) % SOURCES, p);
      load_pair((3 * p + 1) % SOURCES, p, 5);
      load_pair((3 * p + 2) % SOURCES, p, 2);
      load_pair((3 * p + 20) % SOURCES, p, 1);
    end
    matching_phase("pairs reaching the cap", none, none);

    // The other pair of each port comes last in its round-robin order, so a
    // pair at the cap made eligible by a request would be matched first
    for (int p = 0; p < PORTS; p++) begin
      int last;
      last = (predictor.port_pointer[p] + SOURCES - 1) % SOURCES;
      if (last == (3 * p + 1) % SOURCES) begin
        last = (last + SOURCES - 1) % SOURCES;
      end
      for (int i = 0; i < 3; i++) begin
        load_pair((3 * p + 1) % SOURCES, p, 1);
      end
      load_pair(last, p, 2);
    end
    load_empty_requests(16);
    matching_phase("requests to pairs at the cap", none, none);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 4; i++) begin
        load_pair((p + 8 * i + 2) % SOURCES, p, 1 + i % 2);
      end
    end
    matching_phase("rotation at the cap", none, none);

    $display("matching: %s", predictor.summary());
    drain(5000);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    scoreboard                 = new();
    traffic                    = new();
    predictor                  = new();
    predicting                 = 1'b0;
    request_transfers          = 0;
    arrival_transfers          = 0;
    for (int p = 0; p < PORTS; p++) begin
      cap_write_time[p] = -1;
    end
    now                        = 0;
    ticks                      = 0;
    monitor_armed              = 1'b0;
    ready_up                   = 1'b0;
    release_edge               = 0;
    ready_edge                 = 0;
    grant_hold_pending         = 1'b0;
    grant_hold_data            = '0;
    driver_hold                = 1'b0;
    driver_reload              = 1'b0;
    first_request_edge         = -1;
    first_arrival_edge         = -1;
    last_request_edge          = -1;
    last_arrival_edge          = -1;
    req_gap_pct                = 0;
    arr_gap_pct                = 0;
    grant_ready_pct            = 100;
    grant_ready_burst          = 1;
    pause_value                = '0;
    pause_random_mask          = '0;
    pause_toggle_pct           = 0;
    scan_en                    = 1'b0;
    test_mode                  = 1'b0;
    scan_in                    = '0;
    core_rst_n                 = 1'b0;
    ref_rst_n                  = 1'b0;
    req_valid                  = 1'b0;
    req_data                   = '0;
    arr_valid                  = 1'b0;
    arr_data                   = '0;
    pause                      = '0;
    grant_ready                = 1'b1;
    traffic.source_init();

    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    traffic.random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    scoreboard.verbose   = $test$plusargs("verbose");
    $display("test %s, seed %0d, core clock %0.3f ns", test_name, seed, core_period_ns);

    case (test_name)
      "workload":   test_workload();
      "random":     test_random(1'b0);
      "stress":     test_random(1'b1);
      "recovery":   test_recovery();
      "core_reset": test_core_reset();
      "ref_reset":  test_ref_reset();
      "caps":       test_caps();
      "limits":     test_limits();
      "pacing":     test_pacing();
      "matching":   test_matching();
      "ports":      test_ports();
      default:      scoreboard.error(now, {"unknown test ", test_name});
    endcase
    finish_test();
  end

  // Watchdog
  initial begin
    #(30us);
    $display("ERROR: watchdog expired at clock %0d", now);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
