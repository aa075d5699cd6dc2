// ============================================================================
// credit_scheduler_bench_pkg.sv   grant checks and traffic sources of the bench
// ============================================================================

package credit_scheduler_bench_pkg;
  import credit_scheduler_model_pkg::*;

  // UPDATE_QUEUE_DEPTH of the design. Sign-off keeps the bench out of the
  // design's hierarchy, so the value is stated here, and the burst check of
  // the limits run fails on a design built at another depth.
  localparam int UPDATE_QUEUE_DEPTH = 4;

  // Interface bounds from transfer to effect, in core clocks
  localparam int CONFIG_LATENCY   = 12;
  localparam int UPDATE_LATENCY   = 3 * UPDATE_QUEUE_DEPTH + 16 + UPDATE_QUEUE_DEPTH % 2;

  // Words of the first cycle started after grant_ready rises, all sent,
  // counted from the first edge with grant_ready high again
  localparam int RECOVERY_LIMIT   = 20;

  // Bench bounds on latencies that the interface leaves open, in core clocks
  localparam int TICK_LATENCY     = 8;
  localparam int PIPELINE_MIN     = 9;
  localparam int DRAIN_BEATS      = 24;
  localparam int DRAIN_MARGIN     = 16;
  localparam int STEADY_CLOCKS    = 40;
  localparam int CANDIDATE_LIMIT  = 256;
  localparam int PAUSE_LOG        = 4096;

  // Sample edge of the first beat after c0 (phase table: first beat on the
  // pins in clock 10 of the cycle), with one clock of slack either way
  localparam int FIRST_BEAT_EDGE  = 11;
  localparam int PAUSE_SLACK      = 1;

  localparam int PAIRS = SOURCES * PORTS;
  localparam int RING  = 1024;

  typedef struct {
    int value [CLASSES];
  } quantum_vector_t;

  typedef struct {
    int time_transfer;
    bit has_request;
    int class_index;
    int request_credits;
    bit has_arrival;
    int arrival_credits;
  } update_group_t;

  typedef struct {
    int time_observed;
    int sequence_number;
    int port;
  } word_note_t;

  // ==========================================================================
  // Register history
  // ==========================================================================

  // A write transferred at time w is in force from some time in
  // [w + 1, w + CONFIG_LATENCY].
  class value_history;
    int times  [$];
    int values [$];

    function void reset(int now, int value);
      times.delete();
      values.delete();
      times.push_back(now - CONFIG_LATENCY);
      values.push_back(value);
    endfunction

    function void write(int now, int value);
      times.push_back(now);
      values.push_back(value);
    endfunction

    function int first_index(int from);
      int index;
      index = 0;
      for (int i = 0; i < times.size(); i++) begin
        if (times[i] <= from - CONFIG_LATENCY) begin
          index = i;
        end
      end
      return index;
    endfunction

    function bit possible(int from, int to, int value);
      for (int i = first_index(from); i < times.size() && times[i] < to; i++) begin
        if (values[i] == value) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int max_possible(int from, int to);
      int result;
      result = values[first_index(from)];
      for (int i = first_index(from); i < times.size() && times[i] < to; i++) begin
        if (values[i] > result) begin
          result = values[i];
        end
      end
      return result;
    endfunction

    function int current();
      return values[values.size() - 1];
    endfunction

    function string image(int from, int to);
      string text;
      text = "";
      for (int i = first_index(from); i < times.size() && times[i] < to; i++) begin
        text = {text, $sformatf(" %0d", values[i])};
      end
      return text;
    endfunction
  endclass

  // ==========================================================================
  // Pair tracker
  // ==========================================================================

  // Updates that may or may not have reached the counters when a grant was
  // checked stay pending, and every order that the interface allows is kept
  // as a candidate state until a grant word rules it out.
  class pair_tracker;
    pair_state      candidates [$];
    update_group_t  groups     [$];
    pair_state      results    [$];
    int             base;
    int             last_sequence;
    int             granted    [CLASSES];

    function new();
      clear();
    endfunction

    function void clear();
      pair_state state;
      state = new();
      candidates.delete();
      candidates.push_back(state);
      groups.delete();
      base          = 0;
      last_sequence = -1000;
      for (int c = 0; c < CLASSES; c++) begin
        granted[c] = 0;
      end
    endfunction

    function void add_request(int now, int class_index, int credits);
      update_group_t group;
      if (groups.size() > 0 && groups[$].time_transfer == now && !groups[$].has_request) begin
        groups[$].has_request     = 1'b1;
        groups[$].class_index     = class_index;
        groups[$].request_credits = credits;
        return;
      end
      group                 = '{default: 0};
      group.time_transfer   = now;
      group.has_request     = 1'b1;
      group.class_index     = class_index;
      group.request_credits = credits;
      groups.push_back(group);
    endfunction

    function void add_arrival(int now, int credits);
      update_group_t group;
      if (groups.size() > 0 && groups[$].time_transfer == now && !groups[$].has_arrival) begin
        groups[$].has_arrival     = 1'b1;
        groups[$].arrival_credits = credits;
        return;
      end
      group                 = '{default: 0};
      group.time_transfer   = now;
      group.has_arrival     = 1'b1;
      group.arrival_credits = credits;
      groups.push_back(group);
    endfunction

    function bit pending();
      return groups.size() > 0;
    endfunction

    function void keep(pair_state state);
      foreach (results[i]) begin
        if (results[i].same(state)) begin
          return;
        end
      end
      results.push_back(state);
    endfunction

    // One grant at the given state, then the rest of a split group
    function void attempt(pair_state state, int cap_limit, quantum_vector_t options [$], int class_seen,
                          int split, update_group_t group);
      foreach (options[o]) begin
        pair_state trial;
        trial = state.copy();
        if (trial.has_request() && trial.outstanding < cap_limit) begin
          if (trial.grant(options[o].value) == class_seen) begin
            if (split == 1) begin
              trial.arrival(group.arrival_credits);
              trial.applied++;
            end else if (split == 2) begin
              trial.request(group.class_index, group.request_credits);
              trial.applied++;
            end
            keep(trial);
          end
        end
      end
    endfunction

    function void advance(pair_state state, int force_time);
      while (state.applied < base + groups.size() && groups[state.applied - base].time_transfer < force_time) begin
        update_group_t group;
        group = groups[state.applied - base];
        if (group.has_request) begin
          state.request(group.class_index, group.request_credits);
        end
        if (group.has_arrival) begin
          state.arrival(group.arrival_credits);
        end
        state.applied++;
      end
    endfunction

    function void prune();
      int lowest;
      lowest = base + groups.size();
      foreach (candidates[i]) begin
        if (candidates[i].applied < lowest) begin
          lowest = candidates[i].applied;
        end
      end
      while (base < lowest) begin
        void'(groups.pop_front());
        base++;
      end
    endfunction

    // Returns 0 when no candidate allows the grant
    function bit grant(int force_time, int cap_limit, quantum_vector_t options [$], int class_seen);
      update_group_t none;
      none = '{default: 0};
      results.delete();
      foreach (candidates[i]) begin
        pair_state state;
        state = candidates[i].copy();
        advance(state, force_time);
        forever begin
          update_group_t group;
          attempt(state, cap_limit, options, class_seen, 0, none);
          if (state.applied == base + groups.size()) begin
            break;
          end
          group = groups[state.applied - base];
          if (group.has_request && group.has_arrival) begin
            pair_state half;
            half = state.copy();
            half.request(group.class_index, group.request_credits);
            attempt(half, cap_limit, options, class_seen, 1, group);
            half = state.copy();
            half.arrival(group.arrival_credits);
            attempt(half, cap_limit, options, class_seen, 2, group);
          end
          if (group.has_request) begin
            state.request(group.class_index, group.request_credits);
          end
          if (group.has_arrival) begin
            state.arrival(group.arrival_credits);
          end
          state.applied++;
        end
      end
      if (results.size() == 0) begin
        return 1'b0;
      end
      candidates = results;
      prune();
      granted[class_seen]++;
      return 1'b1;
    endfunction

    function void retire(int force_time);
      pair_state merged [$];
      foreach (candidates[i]) begin
        bit found;
        advance(candidates[i], force_time);
        found = 1'b0;
        foreach (merged[j]) begin
          if (merged[j].same(candidates[i])) begin
            found = 1'b1;
          end
        end
        if (!found) begin
          merged.push_back(candidates[i]);
        end
      end
      candidates = merged;
      prune();
    endfunction

    function bit can_be_empty();
      foreach (candidates[i]) begin
        if (candidates[i].empty()) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function string image();
      string text;
      text = "";
      foreach (candidates[i]) begin
        if (i < 4) begin
          text = {text, "\n    candidate: ", candidates[i].image()};
        end
      end
      text = {text, $sformatf("\n    %0d candidates, %0d pending update groups from %0d",
                              candidates.size(), groups.size(), base)};
      foreach (groups[i]) begin
        if (i < 6) begin
          text = {text, $sformatf("\n    pending at %0d: request %0d class %0d credits %0d, arrival %0d credits %0d",
                                  groups[i].time_transfer, groups[i].has_request, groups[i].class_index,
                                  groups[i].request_credits, groups[i].has_arrival, groups[i].arrival_credits)};
        end
      end
      return text;
    endfunction
  endclass

  // ==========================================================================
  // Grant stream checker
  // ==========================================================================

  class grant_checker;
    int             errors;
    int             error_print_limit;
    bit             verbose;

    pair_tracker    pairs [SOURCES][PORTS];
    value_history   chip_history;
    value_history   cap_history   [PORTS];
    value_history   rate_history  [PORTS];
    value_history   depth_history [PORTS];
    int             quantum_times [$];
    quantum_vector_t quantum_values [$];
    quantum_vector_t quantum_now;

    int             reset_time;
    int             init_time;
    bit             initialized;
    bit             ready_high_since_init;

    // Grant stream history
    int             ready_times [$];
    int             ready_run;
    logic [15:0]    pause_log      [PAUSE_LOG];
    int             pause_log_time [PAUSE_LOG];

    // Sequence numbers
    bit             have_sequence;
    int             max_sequence;
    bit [31:0]      cycle_sources [int];
    bit [15:0]      cycle_ports   [int];
    int             port_last_sequence [PORTS];
    bit             port_single_credit [PORTS];
    int             steady_offset_min;
    int             steady_offset_max;
    bit             steady_tracking;
    word_note_t     steady_words [$];

    // First beat of each newer cycle, with the grants seen before it
    int             cycle_beat [int];
    int             ready_rise_time;
    int             ready_rise_grants;

    // Pacing
    int             tick_times [$];
    longint         tick_total [PORTS][$];
    longint         port_grants    [PORTS];
    longint         port_min_term  [PORTS];
    int             port_depth_max [PORTS];

    // Statistics
    int             total_grants;
    int             beats;
    int             port_grant_times [PORTS][$];
    int             consecutive_port_matches [PORTS];

    function new();
      errors            = 0;
      error_print_limit = 30;
      verbose           = 1'b0;
      chip_history      = new();
      for (int s = 0; s < SOURCES; s++) begin
        for (int p = 0; p < PORTS; p++) begin
          pairs[s][p] = new();
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        cap_history[p]   = new();
        rate_history[p]  = new();
        depth_history[p] = new();
        port_single_credit[p] = 1'b0;
      end
      reset(0);
    endfunction

    function void error(int now, string text);
      errors++;
      if (errors <= error_print_limit) begin
        $display("ERROR at clock %0d (%0t): %s", now, $time, text);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    function void reset(int now);
      for (int s = 0; s < SOURCES; s++) begin
        for (int p = 0; p < PORTS; p++) begin
          pairs[s][p].clear();
        end
      end
      chip_history.reset(now, RESET_CHIP_ID);
      for (int p = 0; p < PORTS; p++) begin
        cap_history[p].reset(now, RESET_CAP);
        rate_history[p].reset(now, RESET_RATE);
        depth_history[p].reset(now, RESET_DEPTH);
        port_last_sequence[p] = -1000;
        tick_total[p].delete();
        tick_total[p].push_back(0);
        port_grants[p]    = 0;
        port_min_term[p]  = 0;
        port_depth_max[p] = RESET_DEPTH;
        port_grant_times[p].delete();
      end
      tick_times.delete();
      tick_times.push_back(now);
      for (int c = 0; c < CLASSES; c++) begin
        quantum_now.value[c] = RESET_QUANTUM;
      end
      quantum_times.delete();
      quantum_values.delete();
      quantum_times.push_back(now - CONFIG_LATENCY);
      quantum_values.push_back(quantum_now);
      reset_time            = now;
      init_time             = now;
      initialized           = 1'b0;
      ready_high_since_init = 1'b0;
      ready_times.delete();
      ready_run             = 0;
      have_sequence         = 1'b0;
      max_sequence          = -1;
      cycle_beat.delete();
      ready_rise_time       = -1;
      ready_rise_grants     = 0;
      cycle_sources.delete();
      cycle_ports.delete();
      steady_tracking       = 1'b0;
      steady_words.delete();
      for (int i = 0; i < PAUSE_LOG; i++) begin
        pause_log[i]      = '0;
        pause_log_time[i] = -1;
      end
    endfunction

    function void ready_rise(int now);
      init_time             = now;
      initialized           = 1'b1;
      ready_high_since_init = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Every core clock edge
    // ------------------------------------------------------------------------

    function void clock(int now, bit grant_ready, logic [15:0] pause);
      pause_log[now % PAUSE_LOG]      = pause;
      pause_log_time[now % PAUSE_LOG] = now;
      if (grant_ready) begin
        ready_times.push_back(now);
        if (ready_times.size() > 64) begin
          void'(ready_times.pop_front());
        end
        ready_run++;
        if (ready_run == 1) begin
          ready_rise_time   = now;
          ready_rise_grants = total_grants;
        end
      end else begin
        ready_run = 0;
        if (initialized) begin
          ready_high_since_init = 1'b0;
        end
      end
      if (ready_run < STEADY_CLOCKS) begin
        end_steady(now);
      end else if (!steady_tracking) begin
        steady_tracking   = 1'b1;
        steady_offset_min = 1 << 30;
        steady_offset_max = -(1 << 30);
      end
      check_steady_words(now, 0);
    endfunction

    // Earliest c0 of the cycle of a word seen now. A word waits behind at
    // most two grant cycles of words, which leave within DRAIN_BEATS edges
    // with grant_ready high.
    function int window_start(int now);
      int start;
      if (ready_times.size() >= DRAIN_BEATS) begin
        start = ready_times[ready_times.size() - DRAIN_BEATS] - DRAIN_MARGIN;
      end else begin
        start = reset_time;
      end
      if (start < reset_time) begin
        start = reset_time;
      end
      return start;
    endfunction

    function bit steady();
      return ready_run >= STEADY_CLOCKS;
    endfunction

    // ------------------------------------------------------------------------
    // Inputs
    // ------------------------------------------------------------------------

    function void request(int now, int source, int port, int class_index, int credits);
      pairs[source][port].add_request(now, class_index, credits);
    endfunction

    function void arrival(int now, int source, int port, int credits);
      pairs[source][port].add_arrival(now, credits);
    endfunction

    function void configure(int now, int address, logic [31:0] data);
      if (address == ADDRESS_CHIP_ID) begin
        chip_history.write(now, int'(data[4:0]));
      end else if (address >= ADDRESS_QUANTUM + 2 && address <= ADDRESS_QUANTUM + 7) begin
        quantum_now.value[address - ADDRESS_QUANTUM] = int'(data[7:0]);
        quantum_times.push_back(now);
        quantum_values.push_back(quantum_now);
      end else if (address >= ADDRESS_RATE && address < ADDRESS_RATE + PORTS) begin
        rate_history[address - ADDRESS_RATE].write(now, int'(data[15:0]));
      end else if (address >= ADDRESS_DEPTH && address < ADDRESS_DEPTH + PORTS) begin
        depth_history[address - ADDRESS_DEPTH].write(now, int'(data[7:0]));
        if (int'(data[7:0]) > port_depth_max[address - ADDRESS_DEPTH]) begin
          port_depth_max[address - ADDRESS_DEPTH] = int'(data[7:0]);
        end
      end else if (address >= ADDRESS_CAP && address < ADDRESS_CAP + PORTS) begin
        cap_history[address - ADDRESS_CAP].write(now, int'(data[15:0]));
      end
    endfunction

    // A reference tick seen by the bench, counted at its earliest effect
    function void tick(int now);
      tick_times.push_back(now);
      for (int p = 0; p < PORTS; p++) begin
        int rate;
        rate = rate_history[p].max_possible(now - TICK_LATENCY, now + TICK_LATENCY);
        tick_total[p].push_back(tick_total[p][$] + rate);
      end
    endfunction

    // Credits added to a port's bucket by ticks seen up to the given time
    function longint credit_until(int port, int at);
      int low;
      int high;
      low  = 0;
      high = tick_times.size() - 1;
      if (tick_times[0] > at) begin
        return 0;
      end
      while (low < high) begin
        int middle;
        middle = (low + high + 1) / 2;
        if (tick_times[middle] <= at) begin
          low = middle;
        end else begin
          high = middle - 1;
        end
      end
      return tick_total[port][low];
    endfunction

    // ------------------------------------------------------------------------
    // Grant beats
    // ------------------------------------------------------------------------

    function int unwrap(int sequence_number);
      int difference;
      if (!have_sequence) begin
        return sequence_number;
      end
      difference = (sequence_number - max_sequence) % SEQUENCE_SPAN;
      if (difference < 0) begin
        difference += SEQUENCE_SPAN;
      end
      if (difference >= SEQUENCE_SPAN / 2) begin
        difference -= SEQUENCE_SPAN;
      end
      return max_sequence + difference;
    endfunction

    function void beat(int now, logic [255:0] data);
      bit seen_empty;
      int newest;
      int grants_before;
      seen_empty    = 1'b0;
      newest        = max_sequence;
      grants_before = total_grants;
      beats++;
      if (!data[31]) begin
        error(now, "grant beat with an empty lane 0");
      end
      for (int lane = 0; lane < 8; lane++) begin
        logic [31:0] word;
        word = data[32*lane +: 32];
        if (!word[31]) begin
          if (word != '0) begin
            error(now, $sformatf("empty lane %0d is not zero: %08h", lane, word));
          end
          seen_empty = 1'b1;
        end else begin
          if (seen_empty) begin
            error(now, $sformatf("valid word in lane %0d after an empty lane", lane));
          end
          word_check(now, word);
        end
      end
      if (max_sequence > newest) begin
        cycle_beat[now] = grants_before;
      end
    endfunction

    function void word_check(int now, logic [31:0] word);
      int source;
      int port;
      int class_index;
      int chip;
      int sequence_number;
      int start;
      int cap_limit;
      int force_time;
      bit pause_held;
      quantum_vector_t options [$];

      source          = int'(word[30:26]);
      port            = int'(word[25:22]);
      class_index     = int'(word[21:19]);
      chip            = int'(word[18:14]);
      sequence_number = unwrap(int'(word[13:0]));
      start           = window_start(now);
      total_grants++;

      if (verbose) begin
        $display("  grant clock %0d source %0d port %0d class %0d chip %0d sequence %0d",
                 now, source, port, class_index, chip, sequence_number);
      end

      // Sequence number and latency
      if (!initialized) begin
        error(now, "grant word before the block raised its ready outputs");
      end
      // Grants of one cycle may come in any order, but a later cycle's grants
      // never come before an earlier cycle's
      if (have_sequence && sequence_number < max_sequence) begin
        error(now, $sformatf("grant of cycle %0d after a grant of cycle %0d", sequence_number, max_sequence));
      end
      if (sequence_number < 0 || (initialized && sequence_number > (now - init_time) / 6 + 2)) begin
        error(now, $sformatf("sequence %0d is ahead of the cycles that can have started since clock %0d",
                             sequence_number, init_time));
      end
      if (!have_sequence || sequence_number > max_sequence) begin
        max_sequence  = sequence_number;
        have_sequence = 1'b1;
      end
      // No cycle starts before ready rises, and the first beat of a cycle is
      // on the pins in its clock 10 at the earliest
      if (ready_high_since_init) begin
        int offset;
        offset = now - 6 * sequence_number - init_time;
        if (offset < 8 || offset > 24) begin
          error(now, $sformatf("sequence %0d seen %0d clocks after its nominal cycle start", sequence_number,
                               offset));
        end
      end
      if (steady_tracking) begin
        word_note_t note;
        int offset;
        offset = now - 6 * sequence_number;
        if (offset < steady_offset_min) begin
          steady_offset_min = offset;
        end
        if (offset > steady_offset_max) begin
          steady_offset_max = offset;
        end
        if (steady_offset_max - steady_offset_min > 2) begin
          error(now, $sformatf("grant latency moved by %0d clocks with grant_ready held high",
                               steady_offset_max - steady_offset_min));
          steady_offset_min = offset;
          steady_offset_max = offset;
        end
        note.time_observed   = now;
        note.sequence_number = sequence_number;
        note.port            = port;
        steady_words.push_back(note);
      end

      // One grant per source and per port in a cycle
      if (!cycle_sources.exists(sequence_number)) begin
        cycle_sources[sequence_number] = '0;
        cycle_ports[sequence_number]   = '0;
      end
      if (cycle_sources[sequence_number][source]) begin
        error(now, $sformatf("source %0d granted twice in cycle %0d", source, sequence_number));
      end
      if (cycle_ports[sequence_number][port]) begin
        error(now, $sformatf("port %0d granted twice in cycle %0d", port, sequence_number));
      end
      cycle_sources[sequence_number][source] = 1'b1;
      cycle_ports[sequence_number][port]     = 1'b1;
      if (cycle_sources.exists(sequence_number - 16)) begin
        cycle_sources.delete(sequence_number - 16);
        cycle_ports.delete(sequence_number - 16);
      end

      // A pair sits out the cycle after its match
      if (pairs[source][port].last_sequence == sequence_number - 1 ||
          pairs[source][port].last_sequence == sequence_number + 1) begin
        error(now, $sformatf("pair source %0d port %0d granted in cycles %0d and %0d", source, port,
                             pairs[source][port].last_sequence, sequence_number));
      end
      pairs[source][port].last_sequence = sequence_number;

      // A port whose bucket never holds two credits sits out the next cycle
      if (port_last_sequence[port] == sequence_number - 1 || port_last_sequence[port] == sequence_number + 1) begin
        consecutive_port_matches[port]++;
        if (port_single_credit[port]) begin
          error(now, $sformatf("port %0d with a bucket depth of one matched in cycles %0d and %0d", port,
                               port_last_sequence[port], sequence_number));
        end
      end
      port_last_sequence[port] = sequence_number;

      // Chip identifier in force when the word was packed
      if (!chip_history.possible(start, now, chip)) begin
        error(now, $sformatf("chip identifier %0d, expected one of%s", chip, chip_history.image(start, now)));
      end

      // Pause held over every edge at which the cycle can have started
      pause_held = 1'b1;
      if (steady()) begin
        for (int edge_time = now - FIRST_BEAT_EDGE - 4; edge_time <= now - PIPELINE_MIN; edge_time++) begin
          pause_held &= paused_at(edge_time, port);
        end
      end else begin
        for (int edge_time = start; edge_time <= now - PIPELINE_MIN; edge_time++) begin
          pause_held &= paused_at(edge_time, port);
        end
      end
      if (pause_held) begin
        error(now, $sformatf("port %0d granted in cycle %0d although paused", port, sequence_number));
      end

      // Pacing: grants of the port against its bucket
      pacing_check(now, port, start);

      // Pair counters, cap and class choice
      cap_limit  = cap_history[port].max_possible(start, now);
      force_time = start - UPDATE_LATENCY;
      for (int i = 0; i < quantum_times.size(); i++) begin
        bit in_window;
        in_window = quantum_times[i] < now &&
                    (i == quantum_times.size() - 1 || quantum_times[i + 1] > start - CONFIG_LATENCY);
        if (in_window) begin
          options.push_back(quantum_values[i]);
        end
      end
      if (!pairs[source][port].grant(force_time, cap_limit, options, class_index)) begin
        error(now, $sformatf("grant source %0d port %0d class %0d cycle %0d is not allowed (cap at most %0d)%s",
                             source, port, class_index, sequence_number, cap_limit, pairs[source][port].image()));
      end else if (pairs[source][port].candidates.size() > CANDIDATE_LIMIT) begin
        error(now, $sformatf("source %0d port %0d: %0d candidate states, the bench cannot follow",
                             source, port, pairs[source][port].candidates.size()));
      end
      port_grant_times[port].push_back(now);
    endfunction

    function bit paused_at(int edge_time, int port);
      if (edge_time < reset_time || pause_log_time[edge_time % PAUSE_LOG] != edge_time) begin
        return 1'b0;
      end
      return pause_log[edge_time % PAUSE_LOG][port];
    endfunction

    // Grants j to k of a port were decided in cycles that started in
    // [start_j, now_k - PIPELINE_MIN]. The bucket held at most depth credits
    // before and gained the ticks in that time.
    function void pacing_check(int now, int port, int start);
      longint term;
      longint allowed;
      longint used;
      term = port_grants[port] * ONE_CREDIT - credit_until(port, start - TICK_LATENCY);
      if (port_grants[port] == 0 || term < port_min_term[port]) begin
        port_min_term[port] = term;
      end
      port_grants[port]++;
      used    = port_grants[port] * ONE_CREDIT - credit_until(port, now - PIPELINE_MIN);
      allowed = longint'(port_depth_max[port]) * ONE_CREDIT + port_min_term[port];
      if (used > allowed) begin
        error(now, $sformatf("port %0d granted beyond its token bucket (rate%s, depth %0d)", port,
                             rate_history[port].image(start, now), port_depth_max[port]));
      end
    endfunction

    // Pause against the cycle grid of a steady interval, where the first
    // beat of cycle s is sampled FIRST_BEAT_EDGE edges after its c0
    function void check_steady_words(int now, bit flush);
      while (steady_words.size() > 0 && (flush || steady_words[0].time_observed < now - 100)) begin
        word_note_t note;
        int cycle_start;
        bit held;
        note        = steady_words.pop_front();
        cycle_start = 6 * note.sequence_number + steady_offset_min - FIRST_BEAT_EDGE;
        held        = 1'b1;
        for (int edge_time = cycle_start - PAUSE_SLACK; edge_time <= cycle_start + PAUSE_SLACK; edge_time++) begin
          held &= paused_at(edge_time, note.port);
        end
        if (held) begin
          error(now, $sformatf("port %0d matched in cycle %0d (start near clock %0d) with pause high",
                               note.port, note.sequence_number, cycle_start));
        end
      end
    endfunction

    function void end_steady(int now);
      if (steady_tracking) begin
        check_steady_words(now, 1'b1);
      end
      steady_tracking = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Housekeeping and final checks
    // ------------------------------------------------------------------------

    function void retire(int now);
      int force_time;
      force_time = window_start(now) - UPDATE_LATENCY;
      for (int s = 0; s < SOURCES; s++) begin
        for (int p = 0; p < PORTS; p++) begin
          if (pairs[s][p].pending()) begin
            pairs[s][p].retire(force_time);
          end
        end
      end
    endfunction

    function int undrained(int now);
      int count;
      count = 0;
      for (int s = 0; s < SOURCES; s++) begin
        for (int p = 0; p < PORTS; p++) begin
          pairs[s][p].retire(now + 1);
          if (!pairs[s][p].can_be_empty()) begin
            count++;
            if (count <= 8) begin
              error(now, $sformatf("source %0d port %0d still holds requested credits:%s", s, p,
                                   pairs[s][p].image()));
            end
          end
        end
      end
      return count;
    endfunction

    function int ticks_between(int from, int to);
      int count;
      count = 0;
      foreach (tick_times[i]) begin
        if (i > 0 && tick_times[i] >= from && tick_times[i] < to) begin
          count++;
        end
      end
      return count;
    endfunction

    function int port_grants_between(int port, int from, int to);
      int count;
      count = 0;
      foreach (port_grant_times[port][i]) begin
        if (port_grant_times[port][i] >= from && port_grant_times[port][i] < to) begin
          count++;
        end
      end
      return count;
    endfunction
  endclass

  // ==========================================================================
  // Match predictor
  // ==========================================================================

  // While every port holds tokens and none is paused, the matches of each
  // started cycle follow exactly from the pointers, each port's previous
  // match and the eligible pairs. A listed pair is eligible while credits
  // are left, and a pair whose returns are held only while it is below its
  // port's cap.
  class match_predictor;
    int  remaining      [SOURCES][PORTS];
    int  outstanding    [SOURCES][PORTS];
    bit  held           [SOURCES][PORTS];
    int  cap            [PORTS];
    int  port_pointer   [PORTS];
    int  source_pointer [SOURCES];
    int  previous       [PORTS];
    int  expected       [$];
    int  cycles;

    // Grant words of the phase, by sequence number and port
    int  observed       [int];
    int  first_sequence;
    int  first_time;
    int  last_sequence;

    // Arbiter paths taken, for the summary
    bit  grant_wrap     [PORTS][SOURCES];
    bit  grant_upper    [PORTS][SOURCES];
    bit  accept_wrap    [SOURCES][PORTS];
    bit  accept_upper   [SOURCES][PORTS];
    int  later_matches;
    int  total_cycles;

    function new();
      for (int s = 0; s < SOURCES; s++) begin
        source_pointer[s] = 0;
        for (int p = 0; p < PORTS; p++) begin
          remaining[s][p]    = 0;
          outstanding[s][p]  = 0;
          held[s][p]         = 1'b0;
          accept_wrap[s][p]  = 1'b0;
          accept_upper[s][p] = 1'b0;
          grant_wrap[p][s]   = 1'b0;
          grant_upper[p][s]  = 1'b0;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        cap[p]          = 1 << 20;
        port_pointer[p] = 0;
        previous[p]     = -1;
      end
      later_matches  = 0;
      total_cycles   = 0;
      first_sequence = 0;
      first_time     = -1;
      last_sequence  = -1;
    endfunction

    // Returns of the pair are held from now, with none outstanding
    function void hold(int source, int port);
      held[source][port]        = 1'b1;
      outstanding[source][port] = 0;
    endfunction

    function bit eligible(int source, int port);
      return remaining[source][port] > 0 && (!held[source][port] || outstanding[source][port] < cap[port]);
    endfunction

    function bit any_eligible();
      for (int s = 0; s < SOURCES; s++) begin
        for (int p = 0; p < PORTS; p++) begin
          if (eligible(s, p)) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // Three iterations of request, grant and accept
    function void cycle();
      bit port_matched   [PORTS];
      bit source_matched [SOURCES];
      int match          [PORTS];
      int offer          [PORTS];

      for (int p = 0; p < PORTS; p++) begin
        port_matched[p] = 1'b0;
        match[p]        = -1;
      end
      for (int s = 0; s < SOURCES; s++) begin
        source_matched[s] = 1'b0;
      end

      for (int iteration = 0; iteration < 3; iteration++) begin
        for (int p = 0; p < PORTS; p++) begin
          offer[p] = -1;
          for (int step = 0; step < SOURCES && offer[p] < 0 && !port_matched[p]; step++) begin
            int s;
            s = (port_pointer[p] + step) % SOURCES;
            if (!source_matched[s] && s != previous[p] && eligible(s, p)) begin
              offer[p] = s;
              if (s < port_pointer[p]) begin
                grant_wrap[p][s] = 1'b1;
              end else begin
                grant_upper[p][s] = 1'b1;
              end
            end
          end
        end

        for (int s = 0; s < SOURCES; s++) begin
          int accepted;
          accepted = -1;
          for (int step = 0; step < PORTS && accepted < 0; step++) begin
            int p;
            p = (source_pointer[s] + step) % PORTS;
            if (offer[p] == s) begin
              accepted = p;
            end
          end
          if (accepted >= 0) begin
            if (accepted < source_pointer[s]) begin
              accept_wrap[s][accepted] = 1'b1;
            end else begin
              accept_upper[s][accepted] = 1'b1;
            end
            source_matched[s]      = 1'b1;
            port_matched[accepted] = 1'b1;
            match[accepted]        = s;
            if (iteration == 0) begin
              port_pointer[accepted] = (s + 1) % SOURCES;
              source_pointer[s]      = (accepted + 1) % PORTS;
            end else begin
              later_matches++;
            end
          end
        end
      end

      for (int p = 0; p < PORTS; p++) begin
        previous[p] = match[p];
        expected.push_back(match[p]);
        if (match[p] >= 0) begin
          remaining[match[p]][p]--;
          if (held[match[p]][p]) begin
            outstanding[match[p]][p]++;
          end
        end
      end
    endfunction

    // Cycles until no listed pair is eligible. The idle cycles after them
    // clear every port's previous match.
    function int plan();
      expected.delete();
      cycles = 0;
      while (any_eligible() && cycles < 4000) begin
        cycle();
        cycles++;
      end
      for (int p = 0; p < PORTS; p++) begin
        previous[p] = -1;
      end
      total_cycles += cycles;
      observed.delete();
      first_time    = -1;
      last_sequence = -1;
      return cycles;
    endfunction

    function void observe(int now, int sequence_number, int port, int source);
      if (sequence_number < first_sequence) begin
        return;
      end
      if (first_time < 0) begin
        first_time = now;
      end
      if (sequence_number > last_sequence) begin
        last_sequence = sequence_number;
      end
      observed[sequence_number * PORTS + port] = source;
    endfunction

    function int start_sequence();
      int lowest;
      lowest = -1;
      foreach (observed[key]) begin
        if (lowest < 0 || key / PORTS < lowest) begin
          lowest = key / PORTS;
        end
      end
      return lowest;
    endfunction

    function bit done();
      int start;
      start = start_sequence();
      return start >= 0 && last_sequence >= start + cycles - 1;
    endfunction

    // The phase's words against the prediction, from the first cycle that
    // carried a word
    function int compare(grant_checker board, int now, string label);
      int start;
      int mismatches;
      start      = start_sequence();
      mismatches = 0;
      if (start < 0) begin
        if (cycles > 0) begin
          board.error(now, $sformatf("%s: no grant seen, %0d cycles of matches predicted", label, cycles));
        end
        return cycles;
      end
      for (int k = 0; k < cycles; k++) begin
        for (int p = 0; p < PORTS; p++) begin
          int key;
          int seen;
          key  = (start + k) * PORTS + p;
          seen = observed.exists(key) ? observed[key] : -1;
          if (seen != expected[k * PORTS + p]) begin
            mismatches++;
            if (mismatches <= 6) begin
              board.error(now, $sformatf("%s: cycle %0d (%0d of the phase) port %0d matched source %0d, expected %0d",
                                         label, start + k, k, p, seen, expected[k * PORTS + p]));
            end
          end
        end
      end
      foreach (observed[key]) begin
        if (key / PORTS >= start + cycles) begin
          mismatches++;
          if (mismatches <= 6) begin
            board.error(now, $sformatf("%s: cycle %0d port %0d matched source %0d after the last predicted match",
                                       label, key / PORTS, key % PORTS, observed[key]));
          end
        end
      end
      return mismatches;
    endfunction

    function string summary();
      int wraps_granted;
      int wraps_accepted;
      int uppers_granted;
      int uppers_accepted;
      wraps_granted   = 0;
      wraps_accepted  = 0;
      uppers_granted  = 0;
      uppers_accepted = 0;
      for (int s = 0; s < SOURCES; s++) begin
        for (int p = 0; p < PORTS; p++) begin
          wraps_granted   += grant_wrap[p][s];
          uppers_granted  += grant_upper[p][s];
          wraps_accepted  += accept_wrap[s][p];
          uppers_accepted += accept_upper[s][p];
        end
      end
      return {$sformatf("%0d cycles predicted, %0d matches in later iterations, ", total_cycles, later_matches),
              $sformatf("pairs granted below the pointer %0d of 496 and at or above it %0d of 512, ", wraps_granted,
                        uppers_granted),
              $sformatf("accepted below the pointer %0d of 480 and at or above it %0d of 512", wraps_accepted,
                        uppers_accepted)};
    endfunction
  endclass

  function logic [63:0] retyped(logic [63:0] record, logic [1:0] kind);
    record[63:62] = kind;
    return record;
  endfunction

  // ==========================================================================
  // Traffic sources
  // ==========================================================================

  class traffic_source;
    int unsigned  random_state;

    // Sources
    int           requested   [SOURCES][PORTS][CLASSES];
    int           granted     [SOURCES][PORTS][CLASSES];
    int           backlog     [SOURCES][PORTS][CLASSES];
    int           delivered   [SOURCES][PORTS];
    int           reported    [SOURCES][PORTS];
    int           held        [SOURCES][PORTS];
    bit           return_hold [SOURCES][PORTS];
    int           due_credits [SOURCES][PORTS];
    bit           in_return_fifo [SOURCES][PORTS];
    int           return_fifo [$];
    int           return_ring [RING][$];
    int           return_delay_min;
    int           return_delay_max;
    int           return_batch;
    bit           backlog_enabled;
    int           feeder_cursor;
    int           port_budget [PORTS];
    logic [31:0]  late_reports [$];

    // Streams
    logic [63:0]  req_queue [$];
    logic [31:0]  arr_queue [$];
    bit           noise_enabled;

    // Random traffic
    bit           random_traffic;
    int           random_request_pct;
    int           random_credit_max;
    int           random_pair_count;
    int           random_pairs [$];

    // Zero-credit records that keep chosen banks busy
    bit           flood_enabled;
    logic [15:0]  flood_request_ports;
    logic [15:0]  flood_arrival_ports;
    int           flood_cursor;

    int           last_chip;
    int           last_grant_time [SOURCES][PORTS];
    int           now;

    function new();
      random_state       = 1;
      now                = 0;
      last_chip          = -1;
      return_delay_min   = 10;
      return_delay_max   = 100;
      return_batch       = 1;
      backlog_enabled    = 1'b0;
      feeder_cursor      = 0;
      noise_enabled      = 1'b0;
      random_traffic     = 1'b0;
      random_request_pct = 0;
      random_credit_max  = 1;
      random_pair_count  = 0;
      flood_enabled      = 1'b0;
      flood_request_ports = '0;
      flood_arrival_ports = '0;
      flood_cursor       = 0;
    endfunction

    function int unsigned random_next();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random_next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(random_next() % 100) < percent;
    endfunction


    function logic [63:0] noisy_request(int source, int port, int class_index, int credits);
      logic [63:0] record;
      record = request_record(source, port, class_index, credits);
      if (noise_enabled) begin
        record[61:29] = {random_next(), random_next()};
        record[23:20] = random_next();
        record[15:11] = random_next();
      end
      return record;
    endfunction

    function logic [31:0] noisy_arrival(int source, int port, int credits);
      logic [31:0] record;
      record = arrival_record(source, port, credits);
      if (noise_enabled) begin
        record[31:29] = random_next();
        record[23:20] = random_next();
        record[15:8]  = random_next();
      end
      return record;
    endfunction

    function void send_request(int source, int port, int class_index, int credits);
      requested[source][port][class_index] += credits;
      req_queue.push_back(noisy_request(source, port, class_index, credits));
    endfunction

    function void write_register(int address, logic [31:0] data);
      logic [63:0] record;
      record = config_record(address, data);
      if (noise_enabled) begin
        record[61:48] = random_next();
      end
      req_queue.push_back(record);
    endfunction


    function int ungranted(int source, int port, int class_index);
      return requested[source][port][class_index] - granted[source][port][class_index];
    endfunction

    function int pair_pending(int source, int port);
      int total;
      total = 0;
      for (int c = 0; c < CLASSES; c++) begin
        total += ungranted(source, port, c);
      end
      return total;
    endfunction

    function int port_pending(int port);
      int total;
      total = 0;
      for (int s = 0; s < SOURCES; s++) begin
        for (int c = 0; c < CLASSES; c++) begin
          total += ungranted(s, port, c);
        end
      end
      return total;
    endfunction

    function void schedule_return(int source, int port, int credits);
      if (return_hold[source][port]) begin
        held[source][port] += credits;
      end else begin
        for (int i = 0; i < credits; i++) begin
          return_ring[(now + random_range(return_delay_min, return_delay_max)) % RING].push_back(source * PORTS + port);
        end
      end
    endfunction

    function void release_held(int source, int port);
      return_hold[source][port] = 1'b0;
      schedule_return(source, port, held[source][port]);
      held[source][port] = 0;
    endfunction

    function void queue_return(int source, int port);
      if (!in_return_fifo[source][port] && due_credits[source][port] >= return_batch && due_credits[source][port] > 0) begin
        in_return_fifo[source][port] = 1'b1;
        return_fifo.push_back(source * PORTS + port);
      end
    endfunction

    function void returns_due();
      int slot;
      slot = now % RING;
      while (return_ring[slot].size() > 0) begin
        int pair;
        pair = return_ring[slot].pop_front();
        due_credits[pair / PORTS][pair % PORTS]++;
        queue_return(pair / PORTS, pair % PORTS);
      end
    endfunction

    function void flush_returns();
      return_batch = 1;
      for (int s = 0; s < SOURCES; s++) begin
        for (int p = 0; p < PORTS; p++) begin
          release_held(s, p);
          queue_return(s, p);
        end
      end
    endfunction

    // Keeps every pair and class with a backlog target topped up
    function void feed_backlog();
      if (!backlog_enabled || req_queue.size() >= 4) begin
        return;
      end
      for (int step = 0; step < 64; step++) begin
        int index;
        int source;
        int port;
        int class_index;
        index         = feeder_cursor;
        feeder_cursor = (feeder_cursor + 1) % (PAIRS * CLASSES);
        port          = index % PORTS;
        source        = (index / PORTS) % SOURCES;
        class_index   = index / PAIRS;
        if (backlog[source][port][class_index] > 0 &&
            2 * ungranted(source, port, class_index) <= backlog[source][port][class_index]) begin
          send_request(source, port, class_index,
                       backlog[source][port][class_index] - ungranted(source, port, class_index));
          return;
        end
      end
    endfunction

    function void feed_random();
      int pair;
      int source;
      int port;
      int class_index;
      int credits;
      if (!random_traffic || req_queue.size() >= 4 || !chance(random_request_pct)) begin
        return;
      end
      pair        = random_pairs[random_range(0, random_pairs.size() - 1)];
      source      = pair / PORTS;
      port        = pair % PORTS;
      class_index = random_range(0, CLASSES - 1);
      credits     = random_range(1, random_credit_max);
      if (ungranted(source, port, class_index) + credits <= COUNTER_MAX &&
          port_pending(port) + credits <= port_budget[port]) begin
        send_request(source, port, class_index, credits);
      end
    endfunction

    // Zero-credit requests and reports change no count, so they load the
    // update queues of the chosen ports' banks without changing any pair. A
    // report recomputes its pair's cap test, so none goes to a pair with
    // credits waiting, which only a cap pass may make eligible.
    function void feed_flood();
      if (!flood_enabled) begin
        return;
      end
      for (int step = 0; step < 2 * PAIRS && req_queue.size() < 2 && flood_request_ports != '0; step++) begin
        int port;
        flood_cursor = (flood_cursor + 1) % PAIRS;
        port         = flood_cursor % PORTS;
        if (flood_request_ports[port]) begin
          send_request(flood_cursor / PORTS, port, flood_cursor % CLASSES, 0);
        end
      end
      for (int step = 0; step < 2 * PAIRS && arr_queue.size() < 2 && flood_arrival_ports != '0; step++) begin
        int port;
        flood_cursor = (flood_cursor + 1) % PAIRS;
        port         = flood_cursor % PORTS;
        if (flood_arrival_ports[port] && pair_pending(flood_cursor / PORTS, port) == 0) begin
          arr_queue.push_back(arrival_record(flood_cursor / PORTS, port, 0));
        end
      end
    endfunction

    // A core reset makes every source drop its records. Credits granted and
    // not yet reported are kept as late reports.
    function void source_reset();
      late_reports.delete();
      for (int s = 0; s < SOURCES; s++) begin
        for (int p = 0; p < PORTS; p++) begin
          int late;
          late = delivered[s][p] - reported[s][p];
          while (late > 0) begin
            late_reports.push_back(arrival_record(s, p, late > COUNTER_MAX ? COUNTER_MAX : late));
            late -= COUNTER_MAX;
          end
          for (int c = 0; c < CLASSES; c++) begin
            requested[s][p][c] = 0;
            granted[s][p][c]   = 0;
          end
          delivered[s][p]      = 0;
          reported[s][p]       = 0;
          held[s][p]           = 0;
          due_credits[s][p]    = 0;
          in_return_fifo[s][p] = 1'b0;
        end
      end
      return_fifo.delete();
      for (int i = 0; i < RING; i++) begin
        return_ring[i].delete();
      end
      req_queue.delete();
      arr_queue.delete();
    endfunction

    function void source_init();
      for (int s = 0; s < SOURCES; s++) begin
        for (int p = 0; p < PORTS; p++) begin
          for (int c = 0; c < CLASSES; c++) begin
            backlog[s][p][c] = 0;
          end
          return_hold[s][p]     = 1'b0;
          last_grant_time[s][p] = -1;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        port_budget[p] = 1 << 20;
      end
      source_reset();
      late_reports.delete();
    endfunction

  endclass

endpackage
