diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -28,14 +28,15 @@
   "more_resets": [{"port": "ref_rst_n", "active": "low", "sync": false}],
   "bench": {
     "top": "credit_scheduler_tb",
-    "files": ["model/credit_scheduler_model.sv", "tb/credit_scheduler_bench_pkg.sv", "tb/credit_scheduler_tb.sv"],
+    "files": ["model/credit_scheduler_model.sv", "tb/credit_scheduler_bench_pkg.sv", "tb/credit_scheduler_base.sv",
+              "tb/credit_scheduler_tb.sv"],
     "inc": [],
     "data": [],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload", "+test=random +seed=1", "+test=stress +seed=2", "+test=core_reset",
                  "+test=ref_reset", "+test=caps", "+test=limits", "+test=pacing", "+test=matching",
-                 "+test=ports", "+test=recovery"]
+                 "+test=ports", "+test=recovery", "+test=priority"]
   },
   "spec": "doc/interface.rst",
   "model": "model/credit_scheduler_model.sv",
diff -ruN a/model/credit_scheduler_model.sv b/model/credit_scheduler_model.sv
--- a/model/credit_scheduler_model.sv
+++ b/model/credit_scheduler_model.sv
@@ -16,12 +16,14 @@
   localparam int ONE_CREDIT     = 4096;
 
   localparam int ADDRESS_CHIP_ID  = 'h0000;
+  localparam int ADDRESS_PRIORITY = 'h0008;
   localparam int ADDRESS_QUANTUM  = 'h0010;
   localparam int ADDRESS_RATE     = 'h0100;
   localparam int ADDRESS_DEPTH    = 'h0200;
   localparam int ADDRESS_CAP      = 'h0300;
 
   localparam int RESET_CHIP_ID  = 0;
+  localparam int RESET_PRIORITY = 0;
   localparam int RESET_QUANTUM  = 1;
   localparam int RESET_RATE     = 1280;
   localparam int RESET_DEPTH    = 8;
@@ -70,11 +72,37 @@
   endfunction
 
   // ==========================================================================
+  // Two-level round robin
+  // ==========================================================================
+
+  // First request at or after the pointer, else first from zero; -1 if none
+  function automatic int round_robin(logic [31:0] request, int width, int pointer);
+    for (int offset = 0; offset < width; offset++) begin
+      int index;
+      index = (pointer + offset) % width;
+      if (request[index]) begin
+        return index;
+      end
+    end
+    return -1;
+  endfunction
+
+  // High-priority requests alone compete while any is present. An accept in
+  // the first iteration moves the shared pointer one beyond the winner,
+  // unless the winner was the only high-priority request.
+  function automatic int two_level(logic [31:0] request, logic [31:0] request_high, int width, int pointer,
+                                   output bit advance);
+    advance = request_high == '0 || $countones(request_high) > 1;
+    return round_robin(request_high != '0 ? request_high : request, width, pointer);
+  endfunction
+
+  // ==========================================================================
   // Register map
   // ==========================================================================
 
   class register_file;
     int chip_id;
+    int priority_enable;
     int quantum [CLASSES];
     int rate    [PORTS];
     int depth   [PORTS];
@@ -85,7 +113,8 @@
     endfunction
 
     function void reset();
-      chip_id = RESET_CHIP_ID;
+      chip_id         = RESET_CHIP_ID;
+      priority_enable = RESET_PRIORITY;
       for (int c = 0; c < CLASSES; c++) begin
         quantum[c] = RESET_QUANTUM;
       end
@@ -102,6 +131,8 @@
       cap_port = -1;
       if (address == ADDRESS_CHIP_ID) begin
         chip_id = int'(data[4:0]);
+      end else if (address == ADDRESS_PRIORITY) begin
+        priority_enable = int'(data[0]);
       end else if (address >= ADDRESS_QUANTUM + 2 && address <= ADDRESS_QUANTUM + 7) begin
         quantum[address - ADDRESS_QUANTUM] = int'(data[7:0]);
       end else if (address >= ADDRESS_RATE && address < ADDRESS_RATE + PORTS) begin
@@ -167,6 +198,10 @@
       return !has_request();
     endfunction
 
+    function bit has_high();
+      return counter[0] != 0 || counter[1] != 0;
+    endfunction
+
     function void request(int class_index, int credits);
       counter[class_index] += credits;
       if (counter[class_index] > COUNTER_MAX) begin
@@ -425,7 +460,10 @@
     bit port_matched   [PORTS];
     bit source_matched [SOURCES];
     int granted_source [PORTS];
+    bit granted_high   [PORTS];
+    bit grant_advance  [PORTS];
     int accepted_port;
+    bit accept_advance;
 
     for (int p = 0; p < PORTS; p++) begin
       port_ok[p]      = !pause_q[p] && (previous_source[p] >= 0 ? token_two[p] : token_one[p]);
@@ -437,35 +475,43 @@
     end
 
     for (int iteration = 0; iteration < 3; iteration++) begin
+
+      // Grant
       for (int p = 0; p < PORTS; p++) begin
-        granted_source[p] = -1;
+        logic [31:0] request;
+        logic [31:0] request_high;
+        request      = '0;
+        request_high = '0;
         if (port_ok[p] && !port_matched[p]) begin
-          for (int offset = 0; offset < SOURCES && granted_source[p] < 0; offset++) begin
-            int s;
-            s = (grant_pointer[p] + offset) % SOURCES;
-            if (!source_matched[s] && s != previous_source[p] && eligible(s, p)) begin
-              granted_source[p] = s;
-            end
+          for (int s = 0; s < SOURCES; s++) begin
+            request[s]      = !source_matched[s] && s != previous_source[p] && eligible(s, p);
+            request_high[s] = request[s] && registers.priority_enable != 0 && pairs[s][p].has_high();
           end
         end
+        granted_source[p] = two_level(request, request_high, SOURCES, grant_pointer[p], grant_advance[p]);
+        granted_high[p]   = request_high != '0;
       end
 
+      // Accept
       for (int s = 0; s < SOURCES; s++) begin
-        accepted_port = -1;
-        for (int offset = 0; offset < PORTS && accepted_port < 0; offset++) begin
-          int p;
-          p = (accept_pointer[s] + offset) % PORTS;
-          if (granted_source[p] == s) begin
-            accepted_port = p;
-          end
+        logic [31:0] offer;
+        logic [31:0] offer_high;
+        offer      = '0;
+        offer_high = '0;
+        for (int p = 0; p < PORTS; p++) begin
+          offer[p]      = granted_source[p] == s;
+          offer_high[p] = offer[p] && granted_high[p];
         end
+        accepted_port = two_level(offer, offer_high, PORTS, accept_pointer[s], accept_advance);
         if (accepted_port >= 0) begin
           source_matched[s]           = 1'b1;
           port_matched[accepted_port] = 1'b1;
           match_source[accepted_port] = s;
-          if (iteration == 0) begin
+          if (iteration == 0 && grant_advance[accepted_port]) begin
             grant_pointer[accepted_port] = (s + 1) % SOURCES;
-            accept_pointer[s]            = (accepted_port + 1) % PORTS;
+          end
+          if (iteration == 0 && accept_advance) begin
+            accept_pointer[s] = (accepted_port + 1) % PORTS;
           end
         end
       end
diff -ruN a/tb/credit_scheduler_bench_pkg.sv b/tb/credit_scheduler_bench_pkg.sv
--- a/tb/credit_scheduler_bench_pkg.sv
+++ b/tb/credit_scheduler_bench_pkg.sv
@@ -919,9 +919,12 @@
   // started cycle follow exactly from the pointers, each port's previous
   // match and the eligible pairs. A listed pair is eligible while credits
   // are left, and a pair whose returns are held only while it is below its
-  // port's cap.
+  // port's cap. With the priority enable set, a pair with class 0 or 1
+  // credits left requests at the high level.
   class match_predictor;
+    bit  priority_on;
     int  remaining      [SOURCES][PORTS];
+    int  remaining_high [SOURCES][PORTS];
     int  outstanding    [SOURCES][PORTS];
     bit  held           [SOURCES][PORTS];
     int  cap            [PORTS];
@@ -944,16 +947,27 @@
     bit  accept_upper   [SOURCES][PORTS];
     int  later_matches;
     int  total_cycles;
+    int  high_matches;
+    int  pointer_holds;
+
+    // Pairs whose high level decided a grant or an accept: without it the
+    // arbiter would have chosen another port or source
+    bit  high_decided_grant  [PORTS][SOURCES];
+    bit  high_decided_accept [SOURCES][PORTS];
 
     function new();
+      priority_on = 1'b0;
       for (int s = 0; s < SOURCES; s++) begin
         source_pointer[s] = 0;
         for (int p = 0; p < PORTS; p++) begin
-          remaining[s][p]    = 0;
+          remaining[s][p]      = 0;
+          remaining_high[s][p] = 0;
           outstanding[s][p]  = 0;
           held[s][p]         = 1'b0;
           accept_wrap[s][p]  = 1'b0;
           accept_upper[s][p] = 1'b0;
+          high_decided_grant[p][s]  = 1'b0;
+          high_decided_accept[s][p] = 1'b0;
           grant_wrap[p][s]   = 1'b0;
           grant_upper[p][s]  = 1'b0;
         end
@@ -965,6 +979,8 @@
       end
       later_matches  = 0;
       total_cycles   = 0;
+      high_matches   = 0;
+      pointer_holds  = 0;
       first_sequence = 0;
       first_time     = -1;
       last_sequence  = -1;
@@ -980,6 +996,10 @@
       return remaining[source][port] > 0 && (!held[source][port] || outstanding[source][port] < cap[port]);
     endfunction
 
+    function bit high(int source, int port);
+      return priority_on && remaining_high[source][port] > 0;
+    endfunction
+
     function bit any_eligible();
       for (int s = 0; s < SOURCES; s++) begin
         for (int p = 0; p < PORTS; p++) begin
@@ -997,6 +1017,8 @@
       bit source_matched [SOURCES];
       int match          [PORTS];
       int offer          [PORTS];
+      bit offer_high     [PORTS];
+      bit grant_advance  [PORTS];
 
       for (int p = 0; p < PORTS; p++) begin
         port_matched[p] = 1'b0;
@@ -1007,30 +1029,53 @@
       end
 
       for (int iteration = 0; iteration < 3; iteration++) begin
+
+        // Grant
         for (int p = 0; p < PORTS; p++) begin
-          offer[p] = -1;
-          for (int step = 0; step < SOURCES && offer[p] < 0 && !port_matched[p]; step++) begin
-            int s;
-            s = (port_pointer[p] + step) % SOURCES;
-            if (!source_matched[s] && s != previous[p] && eligible(s, p)) begin
-              offer[p] = s;
-              if (s < port_pointer[p]) begin
-                grant_wrap[p][s] = 1'b1;
-              end else begin
-                grant_upper[p][s] = 1'b1;
-              end
+          logic [31:0] request;
+          logic [31:0] request_high;
+          request      = '0;
+          request_high = '0;
+          if (!port_matched[p]) begin
+            for (int s = 0; s < SOURCES; s++) begin
+              request[s]      = !source_matched[s] && s != previous[p] && eligible(s, p);
+              request_high[s] = request[s] && high(s, p);
             end
           end
+          offer[p]      = two_level(request, request_high, SOURCES, port_pointer[p], grant_advance[p]);
+          offer_high[p] = request_high != '0;
+          for (int s = 0; s < SOURCES; s++) begin
+            bit unused;
+            if (request_high[s] && two_level(request, request_high & ~(32'd1 << s), SOURCES, port_pointer[p],
+                                             unused) != offer[p]) begin
+              high_decided_grant[p][s] = 1'b1;
+            end
+          end
+          if (offer[p] >= 0 && offer[p] < port_pointer[p]) begin
+            grant_wrap[p][offer[p]] = 1'b1;
+          end else if (offer[p] >= 0) begin
+            grant_upper[p][offer[p]] = 1'b1;
+          end
         end
 
+        // Accept
         for (int s = 0; s < SOURCES; s++) begin
-          int accepted;
-          accepted = -1;
-          for (int step = 0; step < PORTS && accepted < 0; step++) begin
-            int p;
-            p = (source_pointer[s] + step) % PORTS;
-            if (offer[p] == s) begin
-              accepted = p;
+          logic [31:0] request;
+          logic [31:0] request_high;
+          int          accepted;
+          bit          accept_advance;
+          request      = '0;
+          request_high = '0;
+          for (int p = 0; p < PORTS; p++) begin
+            request[p]      = offer[p] == s;
+            request_high[p] = offer[p] == s && offer_high[p];
+          end
+          accepted = two_level(request, request_high, PORTS, source_pointer[s], accept_advance);
+          for (int p = 0; p < PORTS; p++) begin
+            bit unused;
+            if (request_high[p] && two_level(request, request_high & ~(32'd1 << p), PORTS, source_pointer[s],
+                                             unused) != accepted) begin
+              high_decided_accept[s][p] = 1'b1;
             end
           end
           if (accepted >= 0) begin
@@ -1042,9 +1087,18 @@
             source_matched[s]      = 1'b1;
             port_matched[accepted] = 1'b1;
             match[accepted]        = s;
+            high_matches          += offer_high[accepted];
             if (iteration == 0) begin
-              port_pointer[accepted] = (s + 1) % SOURCES;
-              source_pointer[s]      = (accepted + 1) % PORTS;
+              if (grant_advance[accepted]) begin
+                port_pointer[accepted] = (s + 1) % SOURCES;
+              end else begin
+                pointer_holds++;
+              end
+              if (accept_advance) begin
+                source_pointer[s] = (accepted + 1) % PORTS;
+              end else begin
+                pointer_holds++;
+              end
             end else begin
               later_matches++;
             end
@@ -1057,6 +1111,9 @@
         expected.push_back(match[p]);
         if (match[p] >= 0) begin
           remaining[match[p]][p]--;
+          if (remaining_high[match[p]][p] > 0) begin
+            remaining_high[match[p]][p]--;
+          end
           if (held[match[p]][p]) begin
             outstanding[match[p]][p]++;
           end
@@ -1153,6 +1210,17 @@
       return mismatches;
     endfunction
 
+    function int high_decided(bit accept_side);
+      int count;
+      count = 0;
+      for (int s = 0; s < SOURCES; s++) begin
+        for (int p = 0; p < PORTS; p++) begin
+          count += accept_side ? high_decided_accept[s][p] : high_decided_grant[p][s];
+        end
+      end
+      return count;
+    endfunction
+
     function string summary();
       int wraps_granted;
       int wraps_accepted;
@@ -1171,6 +1239,9 @@
         end
       end
       return {$sformatf("%0d cycles predicted, %0d matches in later iterations, ", total_cycles, later_matches),
+              $sformatf("%0d at the high level, %0d pointers held, ", high_matches, pointer_holds),
+              $sformatf("high level decided grants of %0d and accepts of %0d of 512 pairs, ", high_decided(1'b0),
+                        high_decided(1'b1)),
               $sformatf("pairs granted below the pointer %0d of 496 and at or above it %0d of 512, ", wraps_granted,
                         uppers_granted),
               $sformatf("accepted below the pointer %0d of 480 and at or above it %0d of 512", wraps_accepted,
diff -ruN a/tb/credit_scheduler_tb.sv b/tb/credit_scheduler_tb.sv
--- a/tb/credit_scheduler_tb.sv
+++ b/tb/credit_scheduler_tb.sv
@@ -9,6 +9,7 @@
   localparam int INIT_MIN     = 64;
   localparam int READY_LIMIT  = 400;
   localparam int CAP_PASS     = 256;
+  localparam int LOCKSTEP_MIN = 1000;
 
   // ==========================================================================
   // Clocks
@@ -92,6 +93,59 @@
   );
 
   // ==========================================================================
+  // Base revision in lockstep
+  // ==========================================================================
+
+  // The base revision's RTL, with its modules renamed, takes the same inputs.
+  // Until the priority enable is first written with bit 0 set, every output
+  // of the drop must equal the base's at every clock. The base's clocks stop
+  // at that write, to keep the runs short.
+  bit            lockstep_on;
+  bit            test_mode_last;
+  logic          base_core_clk;
+  logic          base_ref_clk;
+  logic          base_req_ready;
+  logic          base_arr_ready;
+  logic          base_grant_valid;
+  logic [255:0]  base_grant_data;
+  logic [16:0]   base_scan_out;
+
+  assign base_core_clk = core_clk & lockstep_on;
+  assign base_ref_clk  = ref_clk & lockstep_on;
+
+  base_credit_scheduler base (
+    .core_clk     (base_core_clk),
+    .core_rst_n   (core_rst_n),
+    .ref_clk      (base_ref_clk),
+    .ref_rst_n    (ref_rst_n),
+    .req_valid    (req_valid),
+    .req_data     (req_data),
+    .req_ready    (base_req_ready),
+    .arr_valid    (arr_valid),
+    .arr_data     (arr_data),
+    .arr_ready    (base_arr_ready),
+    .pause        (pause),
+    .grant_valid  (base_grant_valid),
+    .grant_data   (base_grant_data),
+    .grant_ready  (grant_ready),
+    .scan_en      (scan_en),
+    .test_mode    (test_mode),
+    .scan_in      (scan_in),
+    .scan_out     (base_scan_out)
+  );
+
+  // Sign-off's gate-level runs start every register at a random value, so
+  // the base copy's reset synchronizer can read released before the first
+  // reset reaches it. The copy's checks stand behind base_checks::on
+  // (written with the copy, eco/drop.mk), which power_on sets once it has
+  // held the reset for six clocks. Verilator's $assertoff turns every
+  // check off, the drop's own too, so those start again one clock into
+  // power_on's reset.
+`ifdef VERILATOR
+  initial $assertoff(0, base);
+`endif
+
+  // ==========================================================================
   // Bench state
   // ==========================================================================
 
@@ -130,6 +184,38 @@
   int           arrival_transfers;
   int           cap_write_time [PORTS];
 
+  // Lockstep comparison with the base revision
+  int           lockstep_clocks;
+  int           lockstep_differences;
+
+  // Priority probe. Grants of one port by source, or of one source by port,
+  // with a class 1 credit sent for the intermittent source or port after
+  // every PROBE_EVERY of them.
+  bit           probe_on;
+  bit           probe_by_source;
+  int           probe_port;
+  int           probe_source;
+  int           probe_high;
+  int           probe_count;
+  int           probe_normal;
+  int           probe_sent [$];
+  int           probe_last        [SOURCES];
+  int           probe_last_normal [SOURCES];
+  int           probe_wait        [SOURCES];
+  int           probe_wait_normal [SOURCES];
+  int           probe_grants      [SOURCES];
+  int           probe_high_grants;
+  int           probe_high_wait;
+
+  // Incast probe: high-priority sources of one port in round-robin order
+  bit           incast_on;
+  int           incast_port;
+  bit [31:0]    incast_sources;
+  int           incast_last;
+  int           incast_grants;
+  int           incast_normal;
+  int           incast_out_of_turn;
+
   // ==========================================================================
   // Monitor and stream drivers
   // ==========================================================================
@@ -149,6 +235,8 @@
         traffic.last_grant_time[source][port] = now;
         traffic.last_chip                     = int'(word[18:14]);
         traffic.schedule_return(source, port, 1);
+        probe_grant(source, port, int'(word[21:19]));
+        incast_grant(source, port, int'(word[21:19]));
         if (predicting) begin
           predictor.observe(now, scoreboard.unwrap(int'(word[13:0])), port, source);
         end
@@ -171,6 +259,11 @@
     end else if (req_data[63:62] == 2'b10) begin
       scoreboard.configure(now, int'(req_data[47:32]), req_data[31:0]);
     end
+    if (lockstep_on && req_data[63:62] == 2'b10 && int'(req_data[47:32]) == ADDRESS_PRIORITY && req_data[0]) begin
+      lockstep_on = 1'b0;
+      $display("clock %0d: priority enable set, lockstep with the base revision ends after %0d clocks", now,
+               lockstep_clocks);
+    end
   endfunction
 
   function automatic void observe_arrival();
@@ -293,6 +386,21 @@
     grant_hold_pending = monitor_armed && core_rst_n && grant_valid && !grant_ready;
     grant_hold_data    = grant_data;
 
+    // With test_mode high a netlist's scan_out shows its chain's last
+    // flip-flop, which the RTL of either revision does not model. It is
+    // compared only from the clock after test_mode has fallen.
+    if (lockstep_on && monitor_armed) begin
+      lockstep_clocks++;
+      if (req_ready !== base_req_ready || arr_ready !== base_arr_ready || grant_valid !== base_grant_valid ||
+          grant_data !== base_grant_data || (!test_mode && !test_mode_last && scan_out !== base_scan_out)) begin
+        lockstep_differences++;
+        scoreboard.error(now, $sformatf("outputs differ from the base revision: ready %b%b/%b%b, valid %b/%b, data %0h/%0h, scan %0h/%0h",
+                                        req_ready, arr_ready, base_req_ready, base_arr_ready, grant_valid,
+                                        base_grant_valid, grant_data, base_grant_data, scan_out, base_scan_out));
+      end
+    end
+
+    test_mode_last = test_mode;
     scoreboard.clock(now, grant_ready, pause);
     if (monitor_armed) begin
       if (grant_fire) begin
@@ -365,7 +473,12 @@
     arr_data    = '0;
     pause       = '0;
     grant_ready = 1'b1;
-    wait_clocks(6);
+    wait_clocks(1);
+`ifdef VERILATOR
+    $asserton(0, base);
+`endif
+    wait_clocks(5);
+    base_checks::on = 1'b1;
     monitor_armed = 1'b1;
     scoreboard.reset(now);
     wait_clocks(4);
@@ -508,6 +621,12 @@
   task automatic finish_test();
     $display("clock %0d: %0d grants in %0d beats, %0d reference ticks", now, scoreboard.total_grants,
              scoreboard.beats, ticks);
+    $display("lockstep: %0d clocks compared with the base revision, %0d differences", lockstep_clocks,
+             lockstep_differences);
+    if (lockstep_clocks < LOCKSTEP_MIN) begin
+      scoreboard.error(now, $sformatf("lockstep comparison ran %0d clocks, fewer than %0d", lockstep_clocks,
+                                      LOCKSTEP_MIN));
+    end
     if (scoreboard.errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -548,15 +667,43 @@
   // Sustained workload
   // ==========================================================================
 
-  task automatic test_workload();
-    int window_start;
-    int window_clocks;
-    int grants_start;
-    int sequence_start;
-    int grants;
-    int cycles;
-    int figure;
+  localparam int WORKLOAD_WINDOW = 3000;
+
+  // Grants and grant cycles over a window with grant_ready high
+  task automatic workload_window(bit priority_on);
+    int    window_start;
+    int    grants_start;
+    int    sequence_start;
+    int    grants;
+    int    cycles;
+    int    figure;
+    string figure_name;
 
+    window_start   = now;
+    grants_start   = scoreboard.total_grants;
+    sequence_start = scoreboard.max_sequence;
+    wait_clocks(WORKLOAD_WINDOW);
+    grants = scoreboard.total_grants - grants_start;
+    cycles = scoreboard.max_sequence - sequence_start;
+    figure = grants * 1000 / WORKLOAD_WINDOW;
+    $display("workload, enable %0d: %0d grants and %0d grant cycles in %0d clocks from clock %0d", priority_on,
+             grants, cycles, WORKLOAD_WINDOW, window_start);
+    figure_name = "grants_per_kcycle";
+    if (priority_on) begin
+      figure_name = {figure_name, "_priority"};
+    end
+    $display("FIGURE %s %0d", figure_name, figure);
+    if (cycles * 6 < WORKLOAD_WINDOW - 12 || cycles * 6 > WORKLOAD_WINDOW + 12) begin
+      scoreboard.error(now, $sformatf("enable %0d: %0d grant cycles in %0d clocks with grant_ready high, expected one every 6",
+                                   priority_on, cycles, WORKLOAD_WINDOW));
+    end
+    if (figure < 2600) begin
+      scoreboard.error(now, $sformatf("enable %0d: sustained workload gave %0d grants per 1,000 clocks, below 2,600",
+                                   priority_on, figure));
+    end
+  endtask
+
+  task automatic test_workload();
     power_on();
     traffic.write_register(ADDRESS_CHIP_ID, 5);
     for (int c = 2; c < CLASSES; c++) begin
@@ -584,24 +731,13 @@
     traffic.backlog_enabled  = 1'b1;
 
     wait_clocks(1400);
-    window_clocks  = 3000;
-    window_start   = now;
-    grants_start   = scoreboard.total_grants;
-    sequence_start = scoreboard.max_sequence;
-    wait_clocks(window_clocks);
-    grants = scoreboard.total_grants - grants_start;
-    cycles = scoreboard.max_sequence - sequence_start;
-    figure = grants * 1000 / window_clocks;
-    $display("workload: %0d grants and %0d grant cycles in %0d clocks from clock %0d", grants, cycles,
-             window_clocks, window_start);
-    $display("FIGURE grants_per_kcycle %0d", figure);
-    if (cycles * 6 < window_clocks - 12 || cycles * 6 > window_clocks + 12) begin
-      scoreboard.error(now, $sformatf("%0d grant cycles in %0d clocks with grant_ready high, expected one every 6",
-                                   cycles, window_clocks));
-    end
-    if (figure < 2600) begin
-      scoreboard.error(now, $sformatf("sustained workload gave %0d grants per 1,000 clocks, below 2,600", figure));
-    end
+    workload_window(1'b0);
+
+    // Same backlog with priority matching, where a quarter of the pairs
+    // request at the high level
+    traffic.write_register(ADDRESS_PRIORITY, 1);
+    wait_clocks(400);
+    workload_window(1'b1);
     drain(4000);
   endtask
 
@@ -1921,9 +2057,85 @@
   localparam int MATCH_SETTLE = 60;
   localparam int FIRST_WORD   = 32;
 
-  function automatic void load_pair(int source, int port, int credits);
-    traffic.send_request(source, port, (source + 3 * port) % CLASSES, credits);
+  function automatic void load_class(int source, int port, int class_index, int credits);
+    traffic.send_request(source, port, class_index, credits);
     predictor.remaining[source][port] += credits;
+    if (class_index < 2) begin
+      predictor.remaining_high[source][port] += credits;
+    end
+  endfunction
+
+  function automatic void load_pair(int source, int port, int credits);
+    load_class(source, port, (source + 3 * port) % CLASSES, credits);
+  endfunction
+
+  // A source's class 1 credit on port high, between ports with class 6
+  // credits before and after it in the source's accept order. The lone
+  // high-level grant is accepted first and must leave the pointer, so the
+  // next accept goes to the port before it.
+  function automatic bit load_accept_hold(int source, int high, ref bit used [PORTS]);
+    int pointer;
+    int earlier;
+    int later;
+    pointer = predictor.source_pointer[source];
+    earlier = -1;
+    later   = -1;
+    if (used[high] || high == pointer) begin
+      return 1'b0;
+    end
+    for (int step = 0; step < (high - pointer + PORTS) % PORTS && earlier < 0; step++) begin
+      if (!used[(pointer + step) % PORTS]) begin
+        earlier = (pointer + step) % PORTS;
+      end
+    end
+    for (int step = 1; step < (pointer - high + PORTS) % PORTS && later < 0; step++) begin
+      if (!used[(high + step) % PORTS]) begin
+        later = (high + step) % PORTS;
+      end
+    end
+    if (earlier < 0 || later < 0) begin
+      return 1'b0;
+    end
+    used[earlier] = 1'b1;
+    used[high]    = 1'b1;
+    used[later]   = 1'b1;
+    load_class(source, earlier, 6, 2);
+    load_class(source, high, 1, 1);
+    load_class(source, later, 6, 2);
+    return 1'b1;
+  endfunction
+
+  // The same on the grant side, with each source on the port alone
+  function automatic bit load_grant_hold(int port, int high, ref bit used [SOURCES]);
+    int pointer;
+    int earlier;
+    int later;
+    pointer = predictor.port_pointer[port];
+    earlier = -1;
+    later   = -1;
+    if (used[high] || high == pointer) begin
+      return 1'b0;
+    end
+    for (int step = 0; step < (high - pointer + SOURCES) % SOURCES && earlier < 0; step++) begin
+      if (!used[(pointer + step) % SOURCES]) begin
+        earlier = (pointer + step) % SOURCES;
+      end
+    end
+    for (int step = 1; step < (pointer - high + SOURCES) % SOURCES && later < 0; step++) begin
+      if (!used[(high + step) % SOURCES]) begin
+        later = (high + step) % SOURCES;
+      end
+    end
+    if (earlier < 0 || later < 0) begin
+      return 1'b0;
+    end
+    used[earlier] = 1'b1;
+    used[high]    = 1'b1;
+    used[later]   = 1'b1;
+    load_class(earlier, port, 6, 2);
+    load_class(high, port, 1, 1);
+    load_class(later, port, 6, 2);
+    return 1'b1;
   endfunction
 
   // Zero-credit requests to pairs outside the phase leave them ineligible
@@ -1987,9 +2199,12 @@
   endtask
 
   task automatic test_matching();
-    int none         [$];
-    int hold_start   [$];
-    int hold_length  [$];
+    int        none         [$];
+    int        hold_start   [$];
+    int        hold_length  [$];
+    bit [15:0] high_ports;
+    bit [31:0] held_sources;
+    bit [15:0] held_ports;
 
     power_on();
     traffic.write_register(ADDRESS_CHIP_ID, 14);
@@ -2063,6 +2278,139 @@
     hold_length = '{60, 200, 90};
     matching_phase("held grant stream", hold_start, hold_length);
 
+    // Two levels from here on. Some pairs hold class 0 or 1 credits ahead
+    // of class 6 ones, so they fall to the normal level once those are
+    // granted.
+    traffic.write_register(ADDRESS_PRIORITY, 1);
+    predictor.priority_on = 1'b1;
+    for (int j = 0; j < 4; j++) begin
+      for (int p = 0; p < PORTS; p++) begin
+        int rank;
+        rank = 0;
+        for (int s = 0; s < SOURCES; s++) begin
+          if ((2 * p + s + j) % 8 == 0) begin
+            rank++;
+            case ((s + p + j) % 3)
+              0: begin
+                load_class(s, p, 1, rank);
+                load_class(s, p, 6, 2);
+              end
+              1: load_class(s, p, 6, rank + 1);
+              default: load_class(s, p, 0, rank);
+            endcase
+          end
+        end
+      end
+      load_empty_requests(20 + j);
+      matching_phase($sformatf("two levels, ports with four sources %0d", j), none, none);
+    end
+    for (int j = 0; j < 2; j++) begin
+      for (int s = 0; s < SOURCES; s++) begin
+        int rank;
+        rank = 0;
+        for (int p = 0; p < PORTS; p++) begin
+          if ((p + s / 2 + j) % 4 == 0) begin
+            rank++;
+            load_class(s, p, (s + p) % 3 == 0 ? 1 : 6, rank);
+          end
+        end
+      end
+      load_empty_requests(24 + j);
+      matching_phase($sformatf("two levels, sources on four ports %0d", j), none, none);
+    end
+
+    // High-priority incast on every port, with normal requesters between
+    for (int p = 0; p < PORTS; p++) begin
+      for (int k = 0; k < 6; k++) begin
+        load_class((p + 2 * k) % SOURCES, p, 0, 2);
+        load_class((p + 2 * k + 1) % SOURCES, p, 6, 1);
+      end
+    end
+    matching_phase("two levels, incast", none, none);
+
+    // Lone high-level grants at every source and from every port
+    high_ports   = '0;
+    held_sources = '0;
+    held_ports   = '0;
+    for (int group = 0; group < 8; group++) begin
+      bit used [PORTS];
+      used = '{default: 1'b0};
+      for (int k = 0; k < 4; k++) begin
+        bit placed;
+        placed = 1'b0;
+
+        // Ports that have not sent a lone grant yet are tried first
+        for (int round = 0; round < 2 && !placed; round++) begin
+          for (int step = 0; step < PORTS && !placed; step++) begin
+            int high;
+            high = (4 * group + k + step) % PORTS;
+            if (round == 1 || !high_ports[high]) begin
+              placed = load_accept_hold(group + 8 * k, high, used);
+              high_ports[high] |= placed;
+            end
+          end
+        end
+        held_sources[group + 8 * k] = placed;
+      end
+      matching_phase($sformatf("two levels, lone grant at the source %0d", group), none, none);
+    end
+    for (int half = 0; half < 2; half++) begin
+      bit used [SOURCES];
+      used = '{default: 1'b0};
+      for (int p = 8 * half; p < 8 * half + 8; p++) begin
+        bit placed;
+        placed = 1'b0;
+        for (int step = 0; step < SOURCES && !placed; step++) begin
+          placed = load_grant_hold(p, (3 * p + step) % SOURCES, used);
+          held_ports[p] |= placed;
+        end
+      end
+      matching_phase($sformatf("two levels, lone grant at the port %0d", half), none, none);
+    end
+    // Every pair at the high level at once
+    for (int s = 0; s < SOURCES; s++) begin
+      for (int p = 0; p < PORTS; p++) begin
+        load_class(s, p, 1, 1);
+      end
+    end
+    matching_phase("two levels, every pair", none, none);
+
+    // Four sources at the high level on every port, so that each source
+    // takes its grants in accept order
+    for (int group = 0; group < 8; group++) begin
+      for (int k = 0; k < 4; k++) begin
+        for (int p = 0; p < PORTS; p++) begin
+          load_class(group + 8 * k, p, 1, 2);
+        end
+      end
+      matching_phase($sformatf("two levels, sources on every port %0d", group), none, none);
+    end
+
+    // A source whose high level has not yet decided an accept from some port
+    // gets class 1 credits from those ports and class 6 ones from the rest
+    for (int s = 0; s < SOURCES; s++) begin
+      bit missing;
+      missing = 1'b0;
+      for (int p = 0; p < PORTS; p++) begin
+        missing |= !predictor.high_decided_accept[s][p];
+      end
+      if (missing) begin
+        for (int p = 0; p < PORTS; p++) begin
+          load_class(s, p, predictor.high_decided_accept[s][p] ? 6 : 1, predictor.high_decided_accept[s][p] ? 1 : 2);
+        end
+        matching_phase($sformatf("two levels, source %0d alone", s), none, none);
+      end
+    end
+    if (predictor.high_decided(1'b0) != PAIRS || predictor.high_decided(1'b1) != PAIRS) begin
+      scoreboard.error(now, $sformatf("the high level decided grants of only %0d and accepts of only %0d pairs",
+                                      predictor.high_decided(1'b0), predictor.high_decided(1'b1)));
+    end
+
+    if (high_ports != '1 || held_sources != '1 || held_ports != '1) begin
+      scoreboard.error(now, $sformatf("lone high-level grants placed from ports %04h, at sources %08h and ports %04h",
+                                      high_ports, held_sources, held_ports));
+    end
+
     // Ports at a cap of two. A pair whose returns are held stops at the cap
     // with credits left, and later requests must leave it ineligible.
     for (int p = 0; p < PORTS; p++) begin
@@ -2107,6 +2455,264 @@
   endtask
 
   // ==========================================================================
+  // Priority matching
+  // ==========================================================================
+
+  localparam int PROBE_EVERY     = 7;
+  localparam int HIGH_WAIT_LIMIT = 100;
+  localparam int INCAST_PORT     = 5;
+
+  function automatic void probe_clear();
+    for (int i = 0; i < SOURCES; i++) begin
+      probe_last[i]        = -1;
+      probe_last_normal[i] = -1;
+      probe_wait[i]        = 0;
+      probe_wait_normal[i] = 0;
+      probe_grants[i]      = 0;
+    end
+    probe_high_grants = 0;
+    probe_high_wait   = 0;
+  endfunction
+
+  // Waits are counted in grants of the probed port or source between two
+  // grants of the same source or port, in all and at the normal level. A
+  // class 0 or 1 grant is the intermittent one, whose wait is in clocks
+  // from the request.
+  function automatic void probe_grant(int source, int port, int class_index);
+    int index;
+    if (!probe_on || (probe_by_source ? source != probe_source : port != probe_port)) begin
+      return;
+    end
+    index = probe_by_source ? port : source;
+    probe_count++;
+    if (class_index < 2) begin
+      probe_high_grants++;
+      if (probe_sent.size() > 0 && now - probe_sent[0] > probe_high_wait) begin
+        probe_high_wait = now - probe_sent[0];
+      end
+      if (probe_sent.size() > 0) begin
+        void'(probe_sent.pop_front());
+      end
+    end else begin
+      probe_normal++;
+      if (probe_last[index] >= 0 && probe_count - probe_last[index] - 1 > probe_wait[index]) begin
+        probe_wait[index] = probe_count - probe_last[index] - 1;
+      end
+      if (probe_last_normal[index] >= 0 && probe_normal - probe_last_normal[index] - 1 > probe_wait_normal[index]) begin
+        probe_wait_normal[index] = probe_normal - probe_last_normal[index] - 1;
+      end
+      probe_last[index]        = probe_count;
+      probe_last_normal[index] = probe_normal;
+      probe_grants[index]++;
+    end
+    if (probe_count % PROBE_EVERY == 0) begin
+      if (probe_by_source) begin
+        traffic.send_request(probe_source, probe_high, 1, 1);
+      end else begin
+        traffic.send_request(probe_high, probe_port, 1, 1);
+      end
+      probe_sent.push_back(now);
+    end
+  endfunction
+
+  // Normal-level waits of every backlogged source or port against the
+  // bound, and the wait of the intermittent credits against the enable
+  task automatic probe_check(string label, int backlogged, bit high_first);
+    int    longest;
+    int    longest_normal;
+    int    served;
+    string kind;
+    longest        = 0;
+    longest_normal = 0;
+    served         = 0;
+    kind           = "source";
+    if (probe_by_source) begin
+      kind = "port";
+    end
+    for (int i = 0; i < (probe_by_source ? PORTS : SOURCES); i++) begin
+      if (i != probe_high) begin
+        served += probe_grants[i] > 0;
+        if (probe_wait[i] > longest) begin
+          longest = probe_wait[i];
+        end
+        if (probe_wait_normal[i] > longest_normal) begin
+          longest_normal = probe_wait_normal[i];
+        end
+      end
+    end
+    $display("%s: %0d of %0d normal %ss granted, longest wait %0d grants (%0d at the normal level), %0d class 1 grants, longest class 1 wait %0d clocks",
+             label, served, backlogged, kind, longest, longest_normal, probe_high_grants, probe_high_wait);
+    if (served != backlogged) begin
+      scoreboard.error(now, $sformatf("%s: only %0d of %0d backlogged %ss granted", label, served, backlogged,
+                                      kind));
+    end
+    if (longest_normal > backlogged - 1) begin
+      scoreboard.error(now, $sformatf("%s: a normal %s waited %0d normal-level grants, bound %0d", label, kind,
+                                      longest_normal, backlogged - 1));
+    end
+    if (high_first && probe_high_wait > HIGH_WAIT_LIMIT) begin
+      scoreboard.error(now, $sformatf("%s: a class 1 credit waited %0d clocks with the enable set", label,
+                                      probe_high_wait));
+    end
+    if (!high_first && probe_high_wait <= HIGH_WAIT_LIMIT) begin
+      scoreboard.error(now, $sformatf("%s: class 1 credits served within %0d clocks with the enable clear", label,
+                                      probe_high_wait));
+    end
+  endtask
+
+  // Each high-priority grant of the incast port goes to the next
+  // high-priority source after the last one
+  function automatic void incast_grant(int source, int port, int class_index);
+    int next;
+    if (!incast_on || port != incast_port) begin
+      return;
+    end
+    if (class_index >= 2) begin
+      incast_normal++;
+      return;
+    end
+    incast_grants++;
+    if (incast_last >= 0) begin
+      next = (incast_last + 1) % SOURCES;
+      while (!incast_sources[next]) begin
+        next = (next + 1) % SOURCES;
+      end
+      if (source != next) begin
+        incast_out_of_turn++;
+      end
+    end
+    incast_last = source;
+  endfunction
+
+  // Stop a phase and let its credits drain before the next one
+  task automatic end_phase();
+    probe_on                = 1'b0;
+    incast_on               = 1'b0;
+    traffic.backlog_enabled = 1'b0;
+    for (int s = 0; s < SOURCES; s++) begin
+      for (int p = 0; p < PORTS; p++) begin
+        for (int c = 0; c < CLASSES; c++) begin
+          traffic.backlog[s][p][c] = 0;
+        end
+      end
+    end
+    configure_ports(8192, 255, 1000);
+    wait_quiet(3000);
+  endtask
+
+  task automatic test_priority();
+    power_on();
+    traffic.write_register(ADDRESS_CHIP_ID, 'hFFFF_0006);
+    traffic.write_register(ADDRESS_PRIORITY, 'hFFFF_FFFE);
+    configure_ports(8192, 255, 1000);
+    traffic.return_delay_min = 20;
+    traffic.return_delay_max = 120;
+    traffic.return_batch     = 1;
+
+    // Port 0 matched at most every other cycle, with class 6 backlogs of
+    // every source but 9, and a class 1 credit of source 9 after every
+    // seven grants of the port. Enable writes with bit 0 clear and
+    // identifier writes with bits 31:16 set must leave the enable clear, and
+    // the drop in lockstep with the base revision.
+    traffic.write_register(ADDRESS_RATE, 4096);
+    traffic.write_register(ADDRESS_DEPTH, 1);
+    scoreboard.port_single_credit[0] = 1'b1;
+    for (int s = 0; s < SOURCES; s++) begin
+      if (s != 9) begin
+        traffic.backlog[s][0][6] = 2;
+      end
+    end
+    probe_by_source         = 1'b0;
+    probe_port              = 0;
+    probe_source            = -1;
+    probe_high              = 9;
+    probe_count             = 0;
+    probe_normal            = 0;
+    probe_on                = 1'b1;
+    traffic.backlog_enabled = 1'b1;
+    wait_clocks(300);
+    probe_clear();
+    for (int step = 0; step < 4; step++) begin
+      traffic.write_register(ADDRESS_PRIORITY, traffic.random_next() & 'hFFFF_FFFE);
+      traffic.write_register(ADDRESS_CHIP_ID, traffic.random_next() | 'h0001_0000);
+      wait_clocks(200);
+    end
+    probe_check("port 0, enable clear", 31, 1'b0);
+
+    // Enable set mid-traffic
+    traffic.write_register(ADDRESS_PRIORITY, 1);
+    wait_clocks(400);
+    probe_clear();
+    wait_clocks(4200);
+    probe_check("port 0, enable set", 31, 1'b1);
+
+    // An identifier write leaves the enable set
+    traffic.write_register(ADDRESS_CHIP_ID, 3);
+    wait_clocks(100);
+    probe_clear();
+    wait_clocks(1600);
+    probe_check("port 0, after an identifier write", 31, 1'b1);
+
+    // Enable cleared, then an identifier write with bits 31:16 set
+    traffic.write_register(ADDRESS_PRIORITY, 'hFFFF_FFFE);
+    traffic.write_register(ADDRESS_CHIP_ID, 'hFFFF_0015);
+    wait_clocks(100);
+    probe_clear();
+    wait_clocks(1200);
+    probe_check("port 0, enable cleared", 31, 1'b0);
+    scoreboard.port_single_credit[0] = 1'b0;
+    end_phase();
+
+    // Accept side: source 20 with class 6 backlogs on every port but 3, and
+    // a class 1 credit from port 3 after every seven of its grants
+    traffic.write_register(ADDRESS_PRIORITY, 1);
+    for (int p = 0; p < PORTS; p++) begin
+      if (p != 3) begin
+        traffic.backlog[20][p][6] = 2;
+      end
+    end
+    probe_by_source         = 1'b1;
+    probe_port              = -1;
+    probe_source            = 20;
+    probe_high              = 3;
+    probe_count             = 0;
+    probe_normal            = 0;
+    probe_sent.delete();
+    probe_on                = 1'b1;
+    traffic.backlog_enabled = 1'b1;
+    wait_clocks(300);
+    probe_clear();
+    wait_clocks(2400);
+    probe_check("source 20, enable set", 15, 1'b1);
+    end_phase();
+
+    // Incast: eight class 0 sources on one port matched at most every other
+    // cycle, with class 6 backlogs of all other sources
+    traffic.write_register(ADDRESS_RATE + INCAST_PORT, 4096);
+    traffic.write_register(ADDRESS_DEPTH + INCAST_PORT, 1);
+    incast_port    = INCAST_PORT;
+    incast_sources = 32'h5088_1884;
+    for (int s = 0; s < SOURCES; s++) begin
+      traffic.backlog[s][INCAST_PORT][incast_sources[s] ? 0 : 6] = 2;
+    end
+    traffic.backlog_enabled = 1'b1;
+    wait_clocks(300);
+    incast_last        = -1;
+    incast_grants      = 0;
+    incast_normal      = 0;
+    incast_out_of_turn = 0;
+    incast_on          = 1'b1;
+    wait_clocks(2400);
+    incast_on = 1'b0;
+    $display("incast on port %0d: %0d high-priority grants, %0d out of round-robin turn, %0d normal grants",
+             INCAST_PORT, incast_grants, incast_out_of_turn, incast_normal);
+    if (incast_grants < 100 || incast_out_of_turn != 0 || incast_normal != 0) begin
+      scoreboard.error(now, "high-priority incast not served in round-robin order ahead of the normal level");
+    end
+    drain(5000);
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
@@ -2117,6 +2723,11 @@
     predicting                 = 1'b0;
     request_transfers          = 0;
     arrival_transfers          = 0;
+    lockstep_on                = 1'b1;
+    lockstep_clocks            = 0;
+    lockstep_differences       = 0;
+    probe_on                   = 1'b0;
+    incast_on                  = 1'b0;
     for (int p = 0; p < PORTS; p++) begin
       cap_write_time[p] = -1;
     end
@@ -2174,6 +2785,7 @@
       "pacing":     test_pacing();
       "matching":   test_matching();
       "ports":      test_ports();
+      "priority":   test_priority();
       default:      scoreboard.error(now, {"unknown test ", test_name});
     endcase
     finish_test();
