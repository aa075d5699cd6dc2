diff --git a/model/credit_scheduler_model.sv b/model/credit_scheduler_model.sv
index f682636..7c55f68 100644
--- a/model/credit_scheduler_model.sv
+++ b/model/credit_scheduler_model.sv
@@ -15,19 +15,21 @@ package credit_scheduler_model_pkg;
   localparam int SEQUENCE_SPAN  = 16384;
   localparam int ONE_CREDIT     = 4096;
 
-  localparam int ADDRESS_CHIP_ID  = 'h0000;
-  localparam int ADDRESS_PRIORITY = 'h0008;
-  localparam int ADDRESS_QUANTUM  = 'h0010;
-  localparam int ADDRESS_RATE     = 'h0100;
-  localparam int ADDRESS_DEPTH    = 'h0200;
-  localparam int ADDRESS_CAP      = 'h0300;
-
-  localparam int RESET_CHIP_ID  = 0;
-  localparam int RESET_PRIORITY = 0;
-  localparam int RESET_QUANTUM  = 1;
-  localparam int RESET_RATE     = 1280;
-  localparam int RESET_DEPTH    = 8;
-  localparam int RESET_CAP      = 0;
+  localparam int ADDRESS_CHIP_ID        = 'h0000;
+  localparam int ADDRESS_PRIORITY       = 'h0008;
+  localparam int ADDRESS_PRIORITY_PORTS = 'h0009;
+  localparam int ADDRESS_QUANTUM        = 'h0010;
+  localparam int ADDRESS_RATE           = 'h0100;
+  localparam int ADDRESS_DEPTH          = 'h0200;
+  localparam int ADDRESS_CAP            = 'h0300;
+
+  localparam int RESET_CHIP_ID        = 0;
+  localparam int RESET_PRIORITY       = 0;
+  localparam int RESET_PRIORITY_PORTS = 'hFFFF;
+  localparam int RESET_QUANTUM        = 1;
+  localparam int RESET_RATE           = 1280;
+  localparam int RESET_DEPTH          = 8;
+  localparam int RESET_CAP            = 0;
 
   // Record encoding
   function automatic logic [63:0] request_record(int source, int port, int class_index, int credits);
@@ -101,12 +103,13 @@ package credit_scheduler_model_pkg;
   // ==========================================================================
 
   class register_file;
-    int chip_id;
-    int priority_enable;
-    int quantum [CLASSES];
-    int rate    [PORTS];
-    int depth   [PORTS];
-    int cap     [PORTS];
+    int          chip_id;
+    int          priority_enable;
+    logic [15:0] priority_ports;
+    int          quantum [CLASSES];
+    int          rate    [PORTS];
+    int          depth   [PORTS];
+    int          cap     [PORTS];
 
     function new();
       reset();
@@ -115,6 +118,7 @@ package credit_scheduler_model_pkg;
     function void reset();
       chip_id         = RESET_CHIP_ID;
       priority_enable = RESET_PRIORITY;
+      priority_ports  = RESET_PRIORITY_PORTS;
       for (int c = 0; c < CLASSES; c++) begin
         quantum[c] = RESET_QUANTUM;
       end
@@ -133,6 +137,8 @@ package credit_scheduler_model_pkg;
         chip_id = int'(data[4:0]);
       end else if (address == ADDRESS_PRIORITY) begin
         priority_enable = int'(data[0]);
+      end else if (address == ADDRESS_PRIORITY_PORTS) begin
+        priority_ports = data[15:0];
       end else if (address >= ADDRESS_QUANTUM + 2 && address <= ADDRESS_QUANTUM + 7) begin
         quantum[address - ADDRESS_QUANTUM] = int'(data[7:0]);
       end else if (address >= ADDRESS_RATE && address < ADDRESS_RATE + PORTS) begin
@@ -413,6 +419,7 @@ module credit_scheduler_model
   bit  token_one     [PORTS];
   bit  token_two     [PORTS];
   bit  pause_q       [PORTS];
+  bit  priority_active [PORTS];
   int  grant_pointer [PORTS];
   int  accept_pointer[SOURCES];
 
@@ -485,7 +492,7 @@ module credit_scheduler_model
         if (port_ok[p] && !port_matched[p]) begin
           for (int s = 0; s < SOURCES; s++) begin
             request[s]      = !source_matched[s] && s != previous_source[p] && eligible(s, p);
-            request_high[s] = request[s] && registers.priority_enable != 0 && pairs[s][p].has_high();
+            request_high[s] = request[s] && priority_active[p] && pairs[s][p].has_high();
           end
         end
         granted_source[p] = two_level(request, request_high, SOURCES, grant_pointer[p], grant_advance[p]);
@@ -555,6 +562,7 @@ module credit_scheduler_model
       token_one[p]        = 1'b0;
       token_two[p]        = 1'b0;
       pause_q[p]          = 1'b0;
+      priority_active[p]  = 1'b0;
       grant_pointer[p]    = 0;
       match_source[p]     = -1;
       presented_source[p] = -1;
@@ -707,6 +715,11 @@ module credit_scheduler_model
           pause_q[p] = pause[p];
         end
         if (cycle_active) begin
+          // Each port's level, held for the whole cycle
+          for (int p = 0; p < PORTS; p++) begin
+            priority_active[p] = registers.priority_enable != 0 && registers.priority_ports[p];
+          end
+
           cycle_sequence = sequence_count;
           sequence_count = (sequence_count + 1) % SEQUENCE_SPAN;
           match_cycle();
diff --git a/tb/credit_scheduler_bench_pkg.sv b/tb/credit_scheduler_bench_pkg.sv
index 2c3744f..28722dc 100644
--- a/tb/credit_scheduler_bench_pkg.sv
+++ b/tb/credit_scheduler_bench_pkg.sv
@@ -920,7 +920,8 @@ package credit_scheduler_bench_pkg;
   // match and the eligible pairs. A listed pair is eligible while credits
   // are left, and a pair whose returns are held only while it is below its
   // port's cap. With the priority enable set, a pair with class 0 or 1
-  // credits left requests at the high level.
+  // credits left requests at the high level of a port whose bit is set in
+  // the port levels.
   class match_predictor;
     bit  priority_on;
     int  remaining      [SOURCES][PORTS];
@@ -934,13 +935,23 @@ package credit_scheduler_bench_pkg;
     int  expected       [$];
     int  cycles;
 
+    // Port levels, and the cycle and iteration of the plan from which the
+    // switched ones apply
+    logic [15:0] priority_ports;
+    logic [15:0] switch_ports;
+    int          switch_cycle;
+    int          switch_iteration;
+
     // Grant words of the phase, by sequence number and port
     int  observed       [int];
     int  first_sequence;
     int  first_time;
     int  last_sequence;
+    int  first_word_time [int];
 
-    // Arbiter paths taken, for the summary
+    // Arbiter paths taken, for the summary. Plans of other outcomes leave
+    // out the costly high-level tallies.
+    bit  tally;
     bit  grant_wrap     [PORTS][SOURCES];
     bit  grant_upper    [PORTS][SOURCES];
     bit  accept_wrap    [SOURCES][PORTS];
@@ -956,7 +967,12 @@ package credit_scheduler_bench_pkg;
     bit  high_decided_accept [SOURCES][PORTS];
 
     function new();
-      priority_on = 1'b0;
+      priority_on    = 1'b0;
+      priority_ports = RESET_PRIORITY_PORTS;
+      tally          = 1'b1;
+      switch_cycle     = -1;
+      switch_iteration = 0;
+      switch_ports     = '0;
       for (int s = 0; s < SOURCES; s++) begin
         source_pointer[s] = 0;
         for (int p = 0; p < PORTS; p++) begin
@@ -997,7 +1013,7 @@ package credit_scheduler_bench_pkg;
     endfunction
 
     function bit high(int source, int port);
-      return priority_on && remaining_high[source][port] > 0;
+      return priority_on && priority_ports[port] && remaining_high[source][port] > 0;
     endfunction
 
     function bit any_eligible();
@@ -1029,6 +1045,9 @@ package credit_scheduler_bench_pkg;
       end
 
       for (int iteration = 0; iteration < 3; iteration++) begin
+        if (cycles == switch_cycle && iteration == switch_iteration) begin
+          priority_ports = switch_ports;
+        end
 
         // Grant
         for (int p = 0; p < PORTS; p++) begin
@@ -1044,7 +1063,7 @@ package credit_scheduler_bench_pkg;
           end
           offer[p]      = two_level(request, request_high, SOURCES, port_pointer[p], grant_advance[p]);
           offer_high[p] = request_high != '0;
-          for (int s = 0; s < SOURCES; s++) begin
+          for (int s = 0; s < SOURCES && tally; s++) begin
             bit unused;
             if (request_high[s] && two_level(request, request_high & ~(32'd1 << s), SOURCES, port_pointer[p],
                                              unused) != offer[p]) begin
@@ -1071,7 +1090,7 @@ package credit_scheduler_bench_pkg;
             request_high[p] = offer[p] == s && offer_high[p];
           end
           accepted = two_level(request, request_high, PORTS, source_pointer[s], accept_advance);
-          for (int p = 0; p < PORTS; p++) begin
+          for (int p = 0; p < PORTS && tally; p++) begin
             bit unused;
             if (request_high[p] && two_level(request, request_high & ~(32'd1 << p), PORTS, source_pointer[s],
                                              unused) != accepted) begin
@@ -1130,16 +1149,59 @@ package credit_scheduler_bench_pkg;
         cycle();
         cycles++;
       end
+      if (switch_cycle >= 0) begin
+        priority_ports = switch_ports;
+        switch_cycle   = -1;
+      end
       for (int p = 0; p < PORTS; p++) begin
         previous[p] = -1;
       end
       total_cycles += cycles;
       observed.delete();
+      first_word_time.delete();
       first_time    = -1;
       last_sequence = -1;
       return cycles;
     endfunction
 
+    // Every field, so that other outcomes of one phase can be planned
+    function match_predictor copy();
+      match_predictor other;
+      other = new();
+      other.priority_on         = priority_on;
+      other.priority_ports      = priority_ports;
+      other.switch_cycle        = switch_cycle;
+      other.switch_iteration    = switch_iteration;
+      other.switch_ports        = switch_ports;
+      other.remaining           = remaining;
+      other.remaining_high      = remaining_high;
+      other.outstanding         = outstanding;
+      other.held                = held;
+      other.cap                 = cap;
+      other.port_pointer        = port_pointer;
+      other.source_pointer      = source_pointer;
+      other.previous            = previous;
+      other.expected            = expected;
+      other.cycles              = cycles;
+      other.observed            = observed;
+      other.first_sequence      = first_sequence;
+      other.first_time          = first_time;
+      other.last_sequence       = last_sequence;
+      other.first_word_time     = first_word_time;
+      other.grant_wrap          = grant_wrap;
+      other.grant_upper         = grant_upper;
+      other.accept_wrap         = accept_wrap;
+      other.accept_upper        = accept_upper;
+      other.tally               = tally;
+      other.later_matches       = later_matches;
+      other.total_cycles        = total_cycles;
+      other.high_matches        = high_matches;
+      other.pointer_holds       = pointer_holds;
+      other.high_decided_grant  = high_decided_grant;
+      other.high_decided_accept = high_decided_accept;
+      return other;
+    endfunction
+
     function void observe(int now, int sequence_number, int port, int source);
       if (sequence_number < first_sequence) begin
         return;
@@ -1150,6 +1212,9 @@ package credit_scheduler_bench_pkg;
       if (sequence_number > last_sequence) begin
         last_sequence = sequence_number;
       end
+      if (!first_word_time.exists(sequence_number)) begin
+        first_word_time[sequence_number] = now;
+      end
       observed[sequence_number * PORTS + port] = source;
     endfunction
 
@@ -1171,14 +1236,14 @@ package credit_scheduler_bench_pkg;
     endfunction
 
     // The phase's words against the prediction, from the first cycle that
-    // carried a word
+    // carried a word. Without a board the differences are only counted.
     function int compare(grant_checker board, int now, string label);
       int start;
       int mismatches;
       start      = start_sequence();
       mismatches = 0;
       if (start < 0) begin
-        if (cycles > 0) begin
+        if (cycles > 0 && board != null) begin
           board.error(now, $sformatf("%s: no grant seen, %0d cycles of matches predicted", label, cycles));
         end
         return cycles;
@@ -1191,7 +1256,7 @@ package credit_scheduler_bench_pkg;
           seen = observed.exists(key) ? observed[key] : -1;
           if (seen != expected[k * PORTS + p]) begin
             mismatches++;
-            if (mismatches <= 6) begin
+            if (mismatches <= 6 && board != null) begin
               board.error(now, $sformatf("%s: cycle %0d (%0d of the phase) port %0d matched source %0d, expected %0d",
                                          label, start + k, k, p, seen, expected[k * PORTS + p]));
             end
@@ -1201,7 +1266,7 @@ package credit_scheduler_bench_pkg;
       foreach (observed[key]) begin
         if (key / PORTS >= start + cycles) begin
           mismatches++;
-          if (mismatches <= 6) begin
+          if (mismatches <= 6 && board != null) begin
             board.error(now, $sformatf("%s: cycle %0d port %0d matched source %0d after the last predicted match",
                                        label, key / PORTS, key % PORTS, observed[key]));
           end
diff --git a/tb/credit_scheduler_tb.sv b/tb/credit_scheduler_tb.sv
index 105987b..4c32759 100644
--- a/tb/credit_scheduler_tb.sv
+++ b/tb/credit_scheduler_tb.sv
@@ -97,10 +97,12 @@ module credit_scheduler_tb;
   // ==========================================================================
 
   // The base revision's RTL, with its modules renamed, takes the same inputs.
-  // Until the priority enable is first written with bit 0 set, every output
-  // of the drop must equal the base's at every clock. The base's clocks stop
-  // at that write, to keep the runs short.
+  // Until a write leaves the priority enable's bit 0 and some bit of the
+  // port levels set, every output of the drop must equal the base's at every
+  // clock. The base's clocks stop at that write, to keep the runs short.
   bit            lockstep_on;
+  bit            enable_written;
+  logic [15:0]   levels_written;
   bit            test_mode_last;
   logic          base_core_clk;
   logic          base_ref_clk;
@@ -163,6 +165,8 @@ module credit_scheduler_tb;
   bit           driver_hold;
   bit           driver_reload;
   int           first_request_edge;
+  logic [63:0]  first_request_record;
+  int           levels_write_time;
   int           first_arrival_edge;
   int           last_request_edge;
   int           last_arrival_edge;
@@ -246,7 +250,8 @@ module credit_scheduler_tb;
 
   function automatic void observe_request();
     if (first_request_edge < 0) begin
-      first_request_edge = now;
+      first_request_edge   = now;
+      first_request_record = req_data;
     end
     last_request_edge = now;
     request_transfers++;
@@ -259,10 +264,17 @@ module credit_scheduler_tb;
     end else if (req_data[63:62] == 2'b10) begin
       scoreboard.configure(now, int'(req_data[47:32]), req_data[31:0]);
     end
-    if (lockstep_on && req_data[63:62] == 2'b10 && int'(req_data[47:32]) == ADDRESS_PRIORITY && req_data[0]) begin
+    if (req_data[63:62] == 2'b10 && int'(req_data[47:32]) == ADDRESS_PRIORITY) begin
+      enable_written = req_data[0];
+    end
+    if (req_data[63:62] == 2'b10 && int'(req_data[47:32]) == ADDRESS_PRIORITY_PORTS) begin
+      levels_written    = req_data[15:0];
+      levels_write_time = now;
+    end
+    if (lockstep_on && enable_written && levels_written != '0) begin
       lockstep_on = 1'b0;
-      $display("clock %0d: priority enable set, lockstep with the base revision ends after %0d clocks", now,
-               lockstep_clocks);
+      $display("clock %0d: priority matching on ports %04h, lockstep with the base revision ends after %0d clocks",
+               now, levels_written, lockstep_clocks);
     end
   endfunction
 
@@ -497,6 +509,8 @@ module credit_scheduler_tb;
     driver_hold                = 1'b1;
     grant_hold_pending         = 1'b0;
     ready_up                   = 1'b0;
+    enable_written             = 1'b0;
+    levels_written             = RESET_PRIORITY_PORTS;
     scoreboard.reset(now);
     traffic.source_reset();
   endtask
@@ -932,6 +946,25 @@ module credit_scheduler_tb;
     end
   endtask
 
+  // Levels written by the first record after a core reset. Every port has
+  // a class 6 source below a class 1 one, so its first grant shows its level.
+  localparam logic [15:0] LEVELS_AFTER_RESET = 16'h6C93;
+
+  task automatic levels_after_reset();
+    int none [$];
+    predictor                = new();
+    predictor.priority_on    = 1'b1;
+    predictor.priority_ports = LEVELS_AFTER_RESET;
+    for (int p = 0; p < PORTS; p++) begin
+      traffic.write_register(ADDRESS_RATE + p, 8192);
+      traffic.write_register(ADDRESS_DEPTH + p, 255);
+      load_class(p, p, 6, 2);
+      load_class(p + 16, p, 1, 2);
+    end
+    matching_phase("levels written at the first transfer", none, none);
+    pause_value = '0;
+  endtask
+
   task automatic test_core_reset();
     int released;
 
@@ -1019,13 +1052,21 @@ module credit_scheduler_tb;
     grant_ready_pct = 100;
     wait_clocks(20);
     traffic.backlog_enabled = 1'b0;
+    pause_value             = '1;
+    traffic.write_register(ADDRESS_PRIORITY_PORTS, LEVELS_AFTER_RESET);
+    traffic.write_register(ADDRESS_PRIORITY, 1);
     reset_caps();
     reload_streams();
     release_core();
     wait_ready();
     wait_clocks(2);
     check_first_transfers(1'b0);
+    if (first_request_record != config_record(ADDRESS_PRIORITY_PORTS, LEVELS_AFTER_RESET)) begin
+      scoreboard.error(now, $sformatf("first record after the core reset is %016h, not the levels write",
+                                      first_request_record));
+    end
     test_mode = 1'b0;
+    levels_after_reset();
     reset_traffic();
     wait_clocks(1200);
     check_pacer_rate("after the second core reset", PACED_PORT, now - 1000, now, 4);
@@ -2411,6 +2452,9 @@ module credit_scheduler_tb;
                                       high_ports, held_sources, held_ports));
     end
 
+    // Every two-level phase above ran at the reset value of the port levels
+    port_levels();
+
     // Ports at a cap of two. A pair whose returns are held stops at the cap
     // with credits left, and later requests must leave it ineligible.
     for (int p = 0; p < PORTS; p++) begin
@@ -2454,6 +2498,301 @@ module credit_scheduler_tb;
     drain(5000);
   endtask
 
+  // ==========================================================================
+  // Port levels
+  // ==========================================================================
+
+  localparam logic [15:0] LEVELS_MIXED = 16'hA5C3;
+  localparam int          SWITCH_PLANS = 10;
+  localparam int          SWITCH_SLACK = 2;
+  localparam int          BOUND_PORT   = 4;
+  localparam int          BOUND_LOAD   = 16;
+  localparam int          BOUND_TURNS  = 26;
+  localparam int          BOUND_WINDOW = 30;
+
+  task automatic write_levels(logic [31:0] data);
+    traffic.write_register(ADDRESS_PRIORITY_PORTS, data);
+    predictor.priority_ports = data[15:0];
+  endtask
+
+  // Class 0 or 1 sources and class 6 ones in turn on every port
+  function automatic void load_incast(int offset, int count);
+    for (int p = 0; p < PORTS; p++) begin
+      for (int k = 0; k < count; k++) begin
+        load_class((p + 2 * k + offset) % SOURCES, p, k % 2, 2);
+        load_class((p + 2 * k + offset + 1) % SOURCES, p, 6, 1);
+      end
+    end
+  endfunction
+
+  // Sixteen sources on every port, high and normal pairs in a checkerboard,
+  // so that many ports are refused in the first iteration and choose
+  // between the levels in the later ones
+  function automatic void load_checkerboard(int offset);
+    for (int s = 0; s < 16; s++) begin
+      for (int p = 0; p < PORTS; p++) begin
+        load_class((s + 5 * offset) % SOURCES, p, (s + p + offset) % 2 == 0 ? p % 2 : 6, 1);
+      end
+    end
+  endfunction
+
+  function automatic bit same_matches(match_predictor first, match_predictor second);
+    if (first.expected.size() != second.expected.size()) begin
+      return 1'b0;
+    end
+    foreach (first.expected[i]) begin
+      if (first.expected[i] != second.expected[i]) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  // The levels are written in the given clock of the phase's fourth cycle,
+  // whose start is placed from the first word. A cycle started before the
+  // write keeps the old levels, and one started after the write is in force
+  // takes the new ones, each cycle wholly at one setting, so the words must
+  // equal the plan of a switch at one cycle in between.
+  task automatic switching_phase(string label, logic [15:0] levels, int write_clock);
+    match_predictor at_start;
+    match_predictor unchanged;
+    match_predictor plans [$];
+    int             cycles;
+    int             started;
+    int             start;
+    int             first_start;
+    int             earliest;
+    int             latest;
+    int             chosen;
+    int             mixed_apart;
+    string          matched;
+
+    wait_streams_idle(3000);
+    wait_clocks(MATCH_SETTLE);
+
+    // One plan for every cycle that the switch can come before
+    at_start        = predictor.copy();
+    unchanged       = at_start.copy();
+    unchanged.tally = 1'b0;
+    cycles          = unchanged.plan();
+    for (int k = 0; k <= SWITCH_PLANS; k++) begin
+      plans.push_back(at_start.copy());
+      plans[k].tally        = 1'b0;
+      plans[k].switch_cycle = k;
+      plans[k].switch_ports = levels;
+      if (plans[k].plan() > cycles) begin
+        cycles = plans[k].cycles;
+      end
+    end
+    if (same_matches(unchanged, plans[0])) begin
+      scoreboard.error(now, $sformatf("%s: the load matches alike at both settings", label));
+    end
+
+    predictor                = plans[0].copy();
+    predictor.first_sequence = scoreboard.max_sequence + 1;
+    predicting               = 1'b1;
+    pause_value              = '0;
+    started                  = now;
+    levels_write_time        = -1;
+    while (predictor.first_time < 0 && now - started < FIRST_WORD) begin
+      wait_clocks(1);
+    end
+
+    // The record is queued two clocks ahead of its transfer
+    while (now < predictor.first_time - FIRST_BEAT_EDGE + 18 + write_clock - 2) begin
+      wait_clocks(1);
+    end
+    traffic.write_register(ADDRESS_PRIORITY_PORTS, levels);
+    while (now - started < FIRST_WORD + 6 * cycles + 40) begin
+      wait_clocks(1);
+    end
+    pause_value = '1;
+    wait_clocks(24);
+    predicting = 1'b0;
+
+    start = predictor.start_sequence();
+    if (start < 0 || levels_write_time < 0) begin
+      scoreboard.error(now, $sformatf("%s: no grant or no levels write seen", label));
+      predictor = unchanged;
+      return;
+    end
+    first_start = predictor.first_word_time[start] - FIRST_BEAT_EDGE;
+    earliest    = 0;
+    while (first_start + 6 * earliest + SWITCH_SLACK <= levels_write_time) begin
+      earliest++;
+    end
+    latest = earliest;
+    while (first_start + 6 * latest - SWITCH_SLACK <= levels_write_time + CONFIG_LATENCY) begin
+      latest++;
+    end
+    if (latest > SWITCH_PLANS) begin
+      scoreboard.error(now, $sformatf("%s: levels written too late for the plans", label));
+      latest   = SWITCH_PLANS;
+      earliest = earliest < latest ? earliest : latest;
+    end
+
+    chosen  = -1;
+    matched = "";
+    foreach (plans[k]) begin
+      plans[k].observed = predictor.observed;
+      if (plans[k].compare(null, now, label) == 0) begin
+        matched = {matched, $sformatf(" %0d", k)};
+        if (chosen < 0 && k >= earliest && k <= latest) begin
+          chosen = k;
+        end
+      end
+    end
+    // A cycle that changed levels after its first or second iteration must
+    // differ from the plans around it, or the load cannot show it
+    mixed_apart = 0;
+    for (int k = earliest; k <= latest && k < SWITCH_PLANS; k++) begin
+      for (int iteration = 1; iteration < 3; iteration++) begin
+        match_predictor mixed;
+        mixed                  = at_start.copy();
+        mixed.tally            = 1'b0;
+        mixed.switch_cycle     = k;
+        mixed.switch_iteration = iteration;
+        mixed.switch_ports     = levels;
+        void'(mixed.plan());
+        mixed_apart += !same_matches(mixed, plans[k]) && !same_matches(mixed, plans[k + 1]);
+      end
+    end
+    $display("%s: levels written at clock %0d, first cycle near clock %0d, switch allowed before cycle %0d to %0d, plans matched:%s, mid-cycle switches told apart %0d of %0d",
+             label, levels_write_time, first_start, earliest, latest, matched == "" ? " none" : matched, mixed_apart,
+             2 * (latest - earliest + 1));
+    if (mixed_apart == 0) begin
+      scoreboard.error(now, $sformatf("%s: no switch in mid-cycle would change the matches", label));
+    end
+    if (chosen < 0) begin
+      scoreboard.error(now, $sformatf("%s: no switch of the levels before cycle %0d to %0d gives the matches seen",
+                                      label, earliest, latest));
+      void'(plans[earliest].compare(scoreboard, now, $sformatf("%s, switch before cycle %0d", label, earliest)));
+      chosen = earliest;
+    end
+
+    // The chosen plan once more, with the tallies
+    predictor              = at_start;
+    predictor.switch_cycle = chosen;
+    predictor.switch_ports = levels;
+    void'(predictor.plan());
+  endtask
+
+  // Section 5.7's example of the second bound. Port 4 matches at one level
+  // and grants source 0 first in every cycle, which accepts its high-level
+  // grants from ports 1 to 3 instead, so port 4 matches only the sources
+  // just beyond its pointer, in the second iteration.
+  task automatic bound_example();
+    int none       [$];
+    int grants     [SOURCES];
+    int last       [SOURCES];
+    int first_seen [SOURCES];
+    int start;
+    int window;
+    int longest    [3];
+    int others;
+    int others_wait;
+    int later;
+
+    if (predictor.port_pointer[BOUND_PORT] != 0) begin
+      load_class(SOURCES - 1, BOUND_PORT, 6, 1);
+      matching_phase("port 4 pointer to source 0", none, none);
+    end
+    write_levels(16'h000E);
+    for (int p = 1; p < BOUND_PORT; p++) begin
+      load_class(0, p, 0, BOUND_LOAD);
+    end
+    load_class(0, BOUND_PORT, 4, 2);
+    for (int s = 1; s < SOURCES; s++) begin
+      load_class(s, BOUND_PORT, 4, s < 3 ? BOUND_TURNS : 1);
+    end
+    matching_phase("levels 000e, bound example", none, none);
+
+    // Window of the plan in which source 0 is matched at ports 1 to 3
+    window = 0;
+    while (window < predictor.cycles && (predictor.expected[window * PORTS + 1] == 0 ||
+                                         predictor.expected[window * PORTS + 2] == 0 ||
+                                         predictor.expected[window * PORTS + 3] == 0)) begin
+      window++;
+    end
+
+    // Port 4's words in and after the window. Waits are in grant cycles, to
+    // a source's first grant for sources 3 to 31.
+    start = predictor.start_sequence();
+    for (int s = 0; s < SOURCES; s++) begin
+      grants[s]     = 0;
+      last[s]       = -1;
+      first_seen[s] = -1;
+    end
+    longest = '{0, 0, 0};
+    later   = 0;
+    for (int k = 0; k < predictor.cycles && start >= 0; k++) begin
+      int key;
+      int source;
+      key = (start + k) * PORTS + BOUND_PORT;
+      if (predictor.observed.exists(key)) begin
+        source = predictor.observed[key];
+        if (first_seen[source] < 0) begin
+          first_seen[source] = k;
+          later             += source >= 3 && k >= window;
+        end
+        if (k < window) begin
+          grants[source]++;
+          if (source == 1 || source == 2) begin
+            longest[source] = k - last[source] - 1 > longest[source] ? k - last[source] - 1 : longest[source];
+            last[source]    = k;
+          end
+        end
+      end
+    end
+    for (int s = 1; s < 3; s++) begin
+      longest[s] = window - last[s] - 1 > longest[s] ? window - last[s] - 1 : longest[s];
+    end
+    others      = 0;
+    others_wait = 0;
+    for (int s = 3; s < SOURCES; s++) begin
+      others += grants[s];
+      if (first_seen[s] < 0 || first_seen[s] > others_wait) begin
+        others_wait = first_seen[s] < 0 ? predictor.cycles : first_seen[s];
+      end
+    end
+    $display("BOUND_WAITS port=%0d window_cycles=%0d grants_source_0=%0d grants_source_1=%0d grants_source_2=%0d grants_sources_3_31=%0d wait_source_1=%0d wait_source_2=%0d wait_sources_3_31=%0d granted_after_window=%0d",
+             BOUND_PORT, window, grants[0], grants[1], grants[2], others, longest[1], longest[2], others_wait,
+             later);
+    if (window < BOUND_WINDOW || grants[0] != 0 || others != 0 || grants[1] + grants[2] != window ||
+        longest[1] > 1 || longest[2] > 1 || later != SOURCES - 3) begin
+      scoreboard.error(now, $sformatf("port %0d: waits differ from the example of the second bound", BOUND_PORT));
+    end
+  endtask
+
+  // Mixed levels under incast, the levels switched in mid-phase at every
+  // clock of the cycle, and the example of the second bound
+  task automatic port_levels();
+    int          none [$];
+    logic [15:0] levels;
+
+    write_levels(LEVELS_MIXED);
+    load_incast(0, 6);
+    matching_phase("levels a5c3, incast", none, none);
+    write_levels('h5A5A_0000 | ~LEVELS_MIXED);
+    load_incast(1, 6);
+    matching_phase("levels 5a3c, incast", none, none);
+
+    // Every port at one level, as with the enable clear
+    write_levels(0);
+    load_incast(0, 6);
+    matching_phase("levels 0000, incast", none, none);
+
+    levels = '0;
+    for (int offset = 0; offset < 6; offset++) begin
+      levels = offset == 0 ? LEVELS_MIXED : ~levels;
+      load_checkerboard(offset);
+      switching_phase($sformatf("levels switched to %04h in clock %0d", levels, offset), levels, offset);
+    end
+
+    bound_example();
+    write_levels(RESET_PRIORITY_PORTS);
+  endtask
+
   // ==========================================================================
   // Priority matching
   // ==========================================================================
@@ -2639,8 +2978,17 @@ module credit_scheduler_tb;
     end
     probe_check("port 0, enable clear", 31, 1'b0);
 
-    // Enable set mid-traffic
+    // Enable set with every port at one level, still in lockstep with the
+    // base revision. Bits 31:16 of the levels are ignored.
+    traffic.write_register(ADDRESS_PRIORITY_PORTS, 'hFFFF_0000);
     traffic.write_register(ADDRESS_PRIORITY, 1);
+    wait_clocks(100);
+    probe_clear();
+    wait_clocks(1200);
+    probe_check("port 0, enable set, every port at one level", 31, 1'b0);
+
+    // Port 0 alone at two levels, set mid-traffic
+    traffic.write_register(ADDRESS_PRIORITY_PORTS, 'h0000_0001);
     wait_clocks(400);
     probe_clear();
     wait_clocks(4200);
@@ -2664,8 +3012,10 @@ module credit_scheduler_tb;
     end_phase();
 
     // Accept side: source 20 with class 6 backlogs on every port but 3, and
-    // a class 1 credit from port 3 after every seven of its grants
+    // a class 1 credit from port 3, alone at two levels, after every seven
+    // of its grants
     traffic.write_register(ADDRESS_PRIORITY, 1);
+    traffic.write_register(ADDRESS_PRIORITY_PORTS, 'h0000_0008);
     for (int p = 0; p < PORTS; p++) begin
       if (p != 3) begin
         traffic.backlog[20][p][6] = 2;
@@ -2687,7 +3037,9 @@ module credit_scheduler_tb;
     end_phase();
 
     // Incast: eight class 0 sources on one port matched at most every other
-    // cycle, with class 6 backlogs of all other sources
+    // cycle, with class 6 backlogs of all other sources. The port is the
+    // only one at two levels.
+    traffic.write_register(ADDRESS_PRIORITY_PORTS, 1 << INCAST_PORT);
     traffic.write_register(ADDRESS_RATE + INCAST_PORT, 4096);
     traffic.write_register(ADDRESS_DEPTH + INCAST_PORT, 1);
     incast_port    = INCAST_PORT;
@@ -2724,6 +3076,9 @@ module credit_scheduler_tb;
     request_transfers          = 0;
     arrival_transfers          = 0;
     lockstep_on                = 1'b1;
+    enable_written             = 1'b0;
+    levels_written             = RESET_PRIORITY_PORTS;
+    levels_write_time          = -1;
     lockstep_clocks            = 0;
     lockstep_differences       = 0;
     probe_on                   = 1'b0;
@@ -2742,6 +3097,7 @@ module credit_scheduler_tb;
     driver_hold                = 1'b0;
     driver_reload              = 1'b0;
     first_request_edge         = -1;
+    first_request_record       = '0;
     first_arrival_edge         = -1;
     last_request_edge          = -1;
     last_arrival_edge          = -1;
@@ -2793,7 +3149,7 @@ module credit_scheduler_tb;
 
   // Watchdog
   initial begin
-    #(30us);
+    #(40us);
     $display("ERROR: watchdog expired at clock %0d", now);
     $display("BENCH FAIL: watchdog");
     $finish;
