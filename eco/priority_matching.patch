diff -ruN a/rtl/accept_arbiter.sv b/rtl/accept_arbiter.sv
--- a/rtl/accept_arbiter.sv
+++ b/rtl/accept_arbiter.sv
@@ -4,32 +4,52 @@
 
 module accept_arbiter (
   input  logic [15:0]  request,
+  input  logic [15:0]  request_high,
   input  logic [3:0]   pointer,
-  output logic [15:0]  accept
+  output logic [15:0]  accept,
+  output logic         advance
 );
 
-  logic [15:0]         upper;
-  logic [15:0]         upper_request;
-  logic                upper_any;
-  logic [15:0]         upper_below;
-  logic [15:0]         request_below;
-
-  // Requests at or after the pointer
-  assign upper         = 16'hffff << pointer;
-  assign upper_request = request & upper;
-  assign upper_any     = |upper_request;
+  // First request at or after the pointer, else first from zero. The lower
+  // requests are found by a parallel prefix OR.
+  function automatic logic [15:0] first_from(input logic [15:0] candidate, input logic [15:0] upper);
+    logic [15:0] upper_request;
+    logic [15:0] upper_below;
+    logic [15:0] candidate_below;
+
+    upper_request   = candidate & upper;
+    upper_below     = upper_request << 1;
+    candidate_below = candidate << 1;
+    for (int stage = 0; stage < 4; stage++) begin
+      upper_below     = upper_below | (upper_below << (1 << stage));
+      candidate_below = candidate_below | (candidate_below << (1 << stage));
+    end
+    first_from = (upper_request != '0) ? upper_request & ~upper_below : candidate & ~candidate_below;
+  endfunction
 
-  // Parallel prefix OR of the lower requests
+  logic [15:0]         upper;
+  logic [15:0]         high_accept;
+  logic [15:0]         any_accept;
+  logic [15:0]         high_below;
+
+  assign upper = 16'hffff << pointer;
+
+  // Both sets are arbitrated side by side from the one pointer, which keeps
+  // the test for a high-priority grant out of the accept path.
+  assign high_accept = first_from(request_high, upper);
+  assign any_accept  = first_from(request, upper);
+  assign accept      = (request_high != '0) ? high_accept : any_accept;
+
+  // Pointer move on a first-iteration accept, as in the grant arbiter: held
+  // for a lone high-priority grant, so that it cannot pull the source's
+  // normal round robin back behind that port.
   always_comb begin
-    upper_below   = upper_request << 1;
-    request_below = request << 1;
+    high_below = request_high << 1;
     for (int stage = 0; stage < 4; stage++) begin
-      upper_below   = upper_below | (upper_below << (1 << stage));
-      request_below = request_below | (request_below << (1 << stage));
+      high_below = high_below | (high_below << (1 << stage));
     end
   end
 
-  // First request at or after the pointer, else first from zero
-  assign accept = upper_any ? upper_request & ~upper_below : request & ~request_below;
+  assign advance = (request_high == '0) | (|(request_high & high_below));
 
 endmodule
diff -ruN a/rtl/bank_pipeline.sv b/rtl/bank_pipeline.sv
--- a/rtl/bank_pipeline.sv
+++ b/rtl/bank_pipeline.sv
@@ -25,6 +25,8 @@
   output logic [5:0]       elig_row,
   output logic             elig_value,
   output logic             elig_done,
+  output logic             elig_high,
+  output logic             elig_high_valid,
 
   output logic             record_valid,
   output logic [11:0]      record,
@@ -470,6 +472,9 @@
   logic              has_next;
   logic              below_next;
   logic              message_value;
+  logic              high_after_grant;
+  logic              high_after_request;
+  logic              high_next;
 
   // The flags of an operation are written one clock after it, which keeps
   // their 64-way fanout off the read data path. The next operation takes a
@@ -494,6 +499,16 @@
                          op_arrival ? (has_request_row & below_after_arrival) :
                                       (has_request_row & below);
 
+  // Class 0 or 1 request after the operation, for the high-priority plane.
+  // Only grants and requests read the class counters, so only their
+  // messages carry it.
+  assign high_after_grant   = ((requesting[1:0] & ~choice[1:0]) != 2'd0) | ((above_one[1:0] & choice[1:0]) != 2'd0);
+  assign high_after_request = strict | ((op_class[2:1] == 2'd0) & (op_credits != 8'd0));
+
+  assign high_next = ~op_grant ? high_after_request :
+                     grant_ok  ? high_after_grant :
+                                 strict;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       flag_has_write   <= 1'b0;
@@ -532,22 +547,26 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      elig_valid   <= 1'b0;
-      elig_row     <= '0;
-      elig_value   <= 1'b0;
-      elig_done    <= 1'b0;
-      record_valid <= 1'b0;
-      record       <= '0;
-      refund       <= '0;
+      elig_valid      <= 1'b0;
+      elig_row        <= '0;
+      elig_value      <= 1'b0;
+      elig_done       <= 1'b0;
+      elig_high       <= 1'b0;
+      elig_high_valid <= 1'b0;
+      record_valid    <= 1'b0;
+      record          <= '0;
+      refund          <= '0;
     end else begin
-      elig_valid   <= op_grant | op_request | op_arrival | op_pass;
-      elig_row     <= op_row;
-      elig_value   <= message_value;
-      elig_done    <= op_grant;
-      record_valid <= grant_ok;
-      record       <= {op_row[4:0], BANK_NUMBER, op_row[5], class_code};
-      refund[0]    <= op_grant & ~grant_ok & ~op_row[5];
-      refund[1]    <= op_grant & ~grant_ok & op_row[5];
+      elig_valid      <= op_grant | op_request | op_arrival | op_pass;
+      elig_row        <= op_row;
+      elig_value      <= message_value;
+      elig_done       <= op_grant;
+      elig_high       <= high_next;
+      elig_high_valid <= op_grant | op_request;
+      record_valid    <= grant_ok;
+      record          <= {op_row[4:0], BANK_NUMBER, op_row[5], class_code};
+      refund[0]       <= op_grant & ~grant_ok & ~op_row[5];
+      refund[1]       <= op_grant & ~grant_ok & op_row[5];
     end
   end
 
diff -ruN a/rtl/config_registers.sv b/rtl/config_registers.sv
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -15,6 +15,7 @@
   /* verilator lint_on UNUSEDSIGNAL */
 
   output logic [4:0]        chip_id,
+  output logic              priority_enable,
   output logic [5:0][7:0]   class_quantum,
   output logic [15:0][15:0] port_rate,
   output logic [15:0][7:0]  port_depth,
@@ -22,27 +23,30 @@
   output logic [15:0]       cap_write
 );
 
-  localparam logic [15:0] CHIP_ADDRESS    = 16'h0000;
-  localparam logic [15:0] QUANTUM_ADDRESS = 16'h0012;
-  localparam logic [11:0] RATE_GROUP      = 12'h010;
-  localparam logic [11:0] DEPTH_GROUP     = 12'h020;
-  localparam logic [11:0] CAP_GROUP       = 12'h030;
-
-  localparam logic [15:0] RATE_RESET      = 16'd1280;
-  localparam logic [7:0]  DEPTH_RESET     = 8'd8;
-  localparam logic [7:0]  QUANTUM_RESET   = 8'd1;
+  localparam logic [15:0] CHIP_ADDRESS     = 16'h0000;
+  localparam logic [15:0] PRIORITY_ADDRESS = 16'h0008;
+  localparam logic [15:0] QUANTUM_ADDRESS  = 16'h0012;
+  localparam logic [11:0] RATE_GROUP       = 12'h010;
+  localparam logic [11:0] DEPTH_GROUP      = 12'h020;
+  localparam logic [11:0] CAP_GROUP        = 12'h030;
+
+  localparam logic [15:0] RATE_RESET       = 16'd1280;
+  localparam logic [7:0]  DEPTH_RESET      = 8'd8;
+  localparam logic [7:0]  QUANTUM_RESET    = 8'd1;
 
   // ==========================================================================
   // Address decode
   // ==========================================================================
 
   logic              chip_hit;
+  logic              priority_hit;
   logic [5:0]        quantum_hit;
   logic [15:0]       rate_hit;
   logic [15:0]       depth_hit;
   logic [15:0]       cap_hit;
 
-  assign chip_hit = write_valid & (write_address == CHIP_ADDRESS);
+  assign chip_hit     = write_valid & (write_address == CHIP_ADDRESS);
+  assign priority_hit = write_valid & (write_address == PRIORITY_ADDRESS);
 
   always_comb begin
     for (int index = 0; index < 6; index++) begin
@@ -80,6 +84,18 @@
     end
   end
 
+  // ==========================================================================
+  // Priority enable
+  // ==========================================================================
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      priority_enable <= 1'b0;
+    end else if (priority_hit) begin
+      priority_enable <= write_data[0];
+    end
+  end
+
   // ==========================================================================
   // Class quanta
   // ==========================================================================
diff -ruN a/rtl/credit_scheduler.sv b/rtl/credit_scheduler.sv
--- a/rtl/credit_scheduler.sv
+++ b/rtl/credit_scheduler.sv
@@ -90,6 +90,7 @@
   logic [31:0]         config_data;
 
   logic [4:0]          chip_id;
+  logic                priority_enable;
   logic [5:0][7:0]     class_quantum;
   logic [15:0][15:0]   port_rate;
   logic [15:0][7:0]    port_depth;
@@ -130,6 +131,7 @@
     .write_address   (config_address),
     .write_data      (config_data),
     .chip_id         (chip_id),
+    .priority_enable (priority_enable),
     .class_quantum   (class_quantum),
     .port_rate       (port_rate),
     .port_depth      (port_depth),
@@ -151,6 +153,8 @@
   logic [7:0][5:0]     elig_row;
   logic [7:0]          elig_value;
   logic [7:0]          elig_done;
+  logic [7:0]          elig_high;
+  logic [7:0]          elig_high_valid;
 
   logic [7:0]          record_valid;
   logic [7:0][11:0]    record;
@@ -161,26 +165,28 @@
       .BANK               (bank),
       .UPDATE_QUEUE_DEPTH (UPDATE_QUEUE_DEPTH)
     ) u_bank_pipeline (
-      .clk            (core_clk),
-      .rst_n          (core_rst_n_sync),
-      .scan_en        (scan_en),
-      .phase          (phase),
-      .update_valid   (update_valid[bank]),
-      .update_entry   (update_entry[bank]),
-      .update_pop     (update_pop[bank]),
-      .match_valid    (match_valid[2*bank+1 -: 2]),
-      .match_source   (match_source[2*bank+1 -: 2]),
-      .port_cap       (port_cap[2*bank+1 -: 2]),
-      .cap_write      (cap_write[2*bank+1 -: 2]),
-      .class_quantum  (class_quantum),
-      .elig_valid     (elig_valid[bank]),
-      .elig_row       (elig_row[bank]),
-      .elig_value     (elig_value[bank]),
-      .elig_done      (elig_done[bank]),
-      .record_valid   (record_valid[bank]),
-      .record         (record[bank]),
-      .refund         (refund[2*bank+1 -: 2]),
-      .init_done      (bank_init_done[bank])
+      .clk             (core_clk),
+      .rst_n           (core_rst_n_sync),
+      .scan_en         (scan_en),
+      .phase           (phase),
+      .update_valid    (update_valid[bank]),
+      .update_entry    (update_entry[bank]),
+      .update_pop      (update_pop[bank]),
+      .match_valid     (match_valid[2*bank+1 -: 2]),
+      .match_source    (match_source[2*bank+1 -: 2]),
+      .port_cap        (port_cap[2*bank+1 -: 2]),
+      .cap_write       (cap_write[2*bank+1 -: 2]),
+      .class_quantum   (class_quantum),
+      .elig_valid      (elig_valid[bank]),
+      .elig_row        (elig_row[bank]),
+      .elig_value      (elig_value[bank]),
+      .elig_done       (elig_done[bank]),
+      .elig_high       (elig_high[bank]),
+      .elig_high_valid (elig_high_valid[bank]),
+      .record_valid    (record_valid[bank]),
+      .record          (record[bank]),
+      .refund          (refund[2*bank+1 -: 2]),
+      .init_done       (bank_init_done[bank])
     );
   end
 
@@ -189,20 +195,24 @@
   // ==========================================================================
 
   logic [15:0][31:0]   eligible;
+  logic [15:0][31:0]   high_priority;
   logic [15:0]         token_one;
   logic [15:0]         token_two;
   logic                packer_room;
 
   eligibility_matrix u_eligibility_matrix (
-    .clk            (core_clk),
-    .rst_n          (core_rst_n_sync),
-    .elig_valid     (elig_valid),
-    .elig_row       (elig_row),
-    .elig_value     (elig_value),
-    .elig_done      (elig_done),
-    .match_valid    (match_valid),
-    .match_source   (match_source),
-    .eligible       (eligible)
+    .clk             (core_clk),
+    .rst_n           (core_rst_n_sync),
+    .elig_valid      (elig_valid),
+    .elig_row        (elig_row),
+    .elig_value      (elig_value),
+    .elig_done       (elig_done),
+    .elig_high       (elig_high),
+    .elig_high_valid (elig_high_valid),
+    .match_valid     (match_valid),
+    .match_source    (match_source),
+    .eligible        (eligible),
+    .high_priority   (high_priority)
   );
 
   for (genvar port = 0; port < 16; port++) begin : g_pacer
@@ -224,6 +234,8 @@
     .rst_n           (core_rst_n_sync),
     .init_done       (bank_init_done),
     .eligible        (eligible),
+    .high_priority   (high_priority),
+    .priority_enable (priority_enable),
     .pause           (pause),
     .token_one       (token_one),
     .token_two       (token_two),
diff -ruN a/rtl/eligibility_matrix.sv b/rtl/eligibility_matrix.sv
--- a/rtl/eligibility_matrix.sv
+++ b/rtl/eligibility_matrix.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// eligibility_matrix.sv   pair eligibility bits and grant-done bookkeeping
+// eligibility_matrix.sv   pair eligibility, high-priority plane, grant-done bookkeeping
 // ============================================================================
 
 module eligibility_matrix (
@@ -9,9 +9,12 @@
   input  logic [7:0][5:0]    elig_row,
   input  logic [7:0]         elig_value,
   input  logic [7:0]         elig_done,
+  input  logic [7:0]         elig_high,
+  input  logic [7:0]         elig_high_valid,
   input  logic [15:0]        match_valid,
   input  logic [15:0][4:0]   match_source,
-  output logic [15:0][31:0]  eligible
+  output logic [15:0][31:0]  eligible,
+  output logic [15:0][31:0]  high_priority
 );
 
   // ==========================================================================
@@ -22,18 +25,24 @@
   logic [7:0][5:0]     message_row;
   logic [7:0]          message_value;
   logic [7:0]          message_done;
+  logic [7:0]          message_high;
+  logic [7:0]          message_high_valid;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      message_valid <= '0;
-      message_row   <= '0;
-      message_value <= '0;
-      message_done  <= '0;
+      message_valid      <= '0;
+      message_row        <= '0;
+      message_value      <= '0;
+      message_done       <= '0;
+      message_high       <= '0;
+      message_high_valid <= '0;
     end else begin
-      message_valid <= elig_valid;
-      message_row   <= elig_row;
-      message_value <= elig_value;
-      message_done  <= elig_done;
+      message_valid      <= elig_valid;
+      message_row        <= elig_row;
+      message_value      <= elig_value;
+      message_done       <= elig_done;
+      message_high       <= elig_high;
+      message_high_valid <= elig_high_valid;
     end
   end
 
@@ -45,13 +54,17 @@
   logic [15:0][4:0]    port_message_source;
   logic [15:0]         port_message_value;
   logic [15:0]         port_message_done;
+  logic [15:0]         port_message_high;
+  logic [15:0]         port_message_high_valid;
 
   // Bank b owns ports 2b and 2b+1, and row bit 5 is port bit 0.
   for (genvar port = 0; port < 16; port++) begin : g_port
-    assign port_message[port]        = message_valid[port / 2] && message_row[port / 2][5] == 1'(port % 2);
-    assign port_message_source[port] = message_row[port / 2][4:0];
-    assign port_message_value[port]  = message_value[port / 2];
-    assign port_message_done[port]   = message_done[port / 2];
+    assign port_message[port]            = message_valid[port / 2] && message_row[port / 2][5] == 1'(port % 2);
+    assign port_message_source[port]     = message_row[port / 2][4:0];
+    assign port_message_value[port]      = message_value[port / 2];
+    assign port_message_done[port]       = message_done[port / 2];
+    assign port_message_high[port]       = message_high[port / 2];
+    assign port_message_high_valid[port] = message_high_valid[port / 2];
   end
 
   // ==========================================================================
@@ -103,6 +116,25 @@
         end
       end
     end
+  end
+
+  // ==========================================================================
+  // High-priority plane
+  // ==========================================================================
+
+  // A bit is read only together with its eligibility bit, so a match leaves
+  // it as it is. Messages of arrivals and cap passes keep it, because those
+  // operations do not read the class counters.
+  for (genvar port = 0; port < 16; port++) begin : g_high
+    for (genvar source = 0; source < 32; source++) begin : g_source
+      always_ff @(posedge clk) begin
+        if (!rst_n) begin
+          high_priority[port][source] <= 1'b0;
+        end else if (update[port][source] && port_message_high_valid[port]) begin
+          high_priority[port][source] <= port_message_high[port];
+        end
+      end
+    end
   end
 
   // ==========================================================================
diff -ruN a/rtl/grant_arbiter.sv b/rtl/grant_arbiter.sv
--- a/rtl/grant_arbiter.sv
+++ b/rtl/grant_arbiter.sv
@@ -4,33 +4,49 @@
 
 module grant_arbiter (
   input  logic [31:0]  request,
+  input  logic [31:0]  request_high,
   input  logic [4:0]   pointer,
-  output logic [31:0]  grant
+  output logic [31:0]  grant,
+  output logic         grant_high,
+  output logic         advance
 );
 
+  logic                high_any;
+  logic [31:0]         candidate;
   logic [31:0]         upper;
   logic [31:0]         upper_request;
   logic                upper_any;
   logic [31:0]         upper_below;
-  logic [31:0]         request_below;
+  logic [31:0]         candidate_below;
+
+  // High-priority requests alone compete while any is present. Both sets
+  // share the one pointer.
+  assign high_any  = |request_high;
+  assign candidate = high_any ? request_high : request;
 
   // Requests at or after the pointer
   assign upper         = 32'hffff_ffff << pointer;
-  assign upper_request = request & upper;
+  assign upper_request = candidate & upper;
   assign upper_any     = |upper_request;
 
   // Both priority encoders use a parallel prefix OR to keep the depth
   // logarithmic in the width instead of a ripple through all inputs.
   always_comb begin
-    upper_below   = upper_request << 1;
-    request_below = request << 1;
+    upper_below     = upper_request << 1;
+    candidate_below = candidate << 1;
     for (int stage = 0; stage < 5; stage++) begin
-      upper_below   = upper_below | (upper_below << (1 << stage));
-      request_below = request_below | (request_below << (1 << stage));
+      upper_below     = upper_below | (upper_below << (1 << stage));
+      candidate_below = candidate_below | (candidate_below << (1 << stage));
     end
   end
 
   // First request at or after the pointer, else first from zero
-  assign grant = upper_any ? upper_request & ~upper_below : request & ~request_below;
+  assign grant      = upper_any ? upper_request & ~upper_below : candidate & ~candidate_below;
+  assign grant_high = high_any;
+
+  // A grant to the only high-priority requester must not move the shared
+  // pointer, or each such grant pulls the normal level back behind that
+  // source. With two or more, the pointer follows them round robin.
+  assign advance = ~high_any | (|(candidate & candidate_below));
 
 endmodule
diff -ruN a/rtl/matcher.sv b/rtl/matcher.sv
--- a/rtl/matcher.sv
+++ b/rtl/matcher.sv
@@ -7,6 +7,8 @@
   input  logic               rst_n,
   input  logic [7:0]         init_done,
   input  logic [15:0][31:0]  eligible,
+  input  logic [15:0][31:0]  high_priority,
+  input  logic               priority_enable,
   input  logic [15:0]        pause,
   input  logic [15:0]        token_one,
   input  logic [15:0]        token_two,
@@ -55,6 +57,18 @@
     end
   end
 
+  // The priority enable is taken once a cycle, so that all three iterations
+  // of a cycle arbitrate at the same levels after a write mid-traffic.
+  logic                priority_active;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      priority_active <= 1'b0;
+    end else if (cycle_end) begin
+      priority_active <= priority_enable;
+    end
+  end
+
   // c0 of an active cycle has a flip-flop of its own, which keeps the phase
   // decode out of the first grant phase.
   always_ff @(posedge clk) begin
@@ -126,9 +140,14 @@
   logic [15:0]         last_valid;
   logic [15:0][31:0]   last_pair;
   logic [15:0][31:0]   request;
+  logic [15:0][31:0]   request_high;
   logic [15:0][4:0]    port_pointer;
   logic [15:0][31:0]   grant_next;
+  logic [15:0]         grant_high_next;
+  logic [15:0]         grant_advance_next;
   logic [15:0][31:0]   grant;
+  logic [15:0]         grant_high;
+  logic [15:0]         grant_advance;
 
   // The matrix clears a matched bit only at the end of c0. Each port's last
   // match is therefore masked here for the whole of the next cycle.
@@ -137,12 +156,16 @@
       assign last_pair[port][source] = last_valid[port] && match_source[port] == 5'(source);
     end
 
-    assign request[port] = eligible[port] & ~last_pair[port] & ~source_matched & {32{request_enable[port]}};
+    assign request[port]      = eligible[port] & ~last_pair[port] & ~source_matched & {32{request_enable[port]}};
+    assign request_high[port] = request[port] & high_priority[port] & {32{priority_active}};
 
     grant_arbiter u_grant_arbiter (
-      .request  (request[port]),
-      .pointer  (port_pointer[port]),
-      .grant    (grant_next[port])
+      .request       (request[port]),
+      .request_high  (request_high[port]),
+      .pointer       (port_pointer[port]),
+      .grant         (grant_next[port]),
+      .grant_high    (grant_high_next[port]),
+      .advance       (grant_advance_next[port])
     );
   end
 
@@ -150,9 +173,13 @@
   // after each of them and leaves the accept side without a phase qualifier.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      grant <= '0;
+      grant         <= '0;
+      grant_high    <= '0;
+      grant_advance <= '0;
     end else begin
-      grant <= grant_next;
+      grant         <= grant_next;
+      grant_high    <= grant_high_next;
+      grant_advance <= grant_advance_next;
     end
   end
 
@@ -161,9 +188,11 @@
   // ==========================================================================
 
   logic [31:0][15:0]   offer;
+  logic [31:0][15:0]   offer_high;
   logic [31:0]         source_granted;
   logic [31:0][3:0]    source_pointer;
   logic [31:0][15:0]   accept;
+  logic [31:0]         accept_advance;
   logic [15:0][31:0]   accept_by_port;
   logic [15:0][4:0]    granted_source;
   logic [15:0][4:0]    beyond_source;
@@ -190,15 +219,18 @@
   for (genvar source = 0; source < 32; source++) begin : g_accept
     for (genvar port = 0; port < 16; port++) begin : g_port
       assign offer[source][port]          = grant[port][source];
+      assign offer_high[source][port]     = grant[port][source] & grant_high[port];
       assign accept_by_port[port][source] = accept[source][port];
     end
 
     assign source_granted[source] = |offer[source];
 
     accept_arbiter u_accept_arbiter (
-      .request  (offer[source]),
-      .pointer  (source_pointer[source]),
-      .accept   (accept[source])
+      .request       (offer[source]),
+      .request_high  (offer_high[source]),
+      .pointer       (source_pointer[source]),
+      .accept        (accept[source]),
+      .advance       (accept_advance[source])
     );
 
     assign beyond_port[source] = port_index({accept[source][14:0], accept[source][15]});
@@ -255,7 +287,7 @@
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         port_pointer[port] <= '0;
-      end else if (accept_first && port_accepted[port]) begin
+      end else if (accept_first && port_accepted[port] && grant_advance[port]) begin
         port_pointer[port] <= beyond_source[port];
       end
     end
@@ -265,7 +297,7 @@
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         source_pointer[source] <= '0;
-      end else if (accept_first && source_granted[source]) begin
+      end else if (accept_first && source_granted[source] && accept_advance[source]) begin
         source_pointer[source] <= beyond_port[source];
       end
     end
@@ -315,22 +347,26 @@
     end
   end
 
-  // One grant and one accept a port, and no pair in two cycles running
+  // One grant and one accept a port, high-priority requests granted first,
+  // and no pair in two cycles running
   for (genvar port = 0; port < 16; port++) begin : g_port_check
     always_ff @(posedge clk) begin
       if (rst_n) begin
         one_grant: assert ((grant[port] & (grant[port] - 32'd1)) == '0);
+        high_grant_first: assert (request_high[port] == '0 || (grant_next[port] & ~request_high[port]) == '0);
         one_accept_per_port: assert ((accept_by_port[port] & (accept_by_port[port] - 32'd1)) == '0);
         pair_rest: assert (!(match_valid[port] && check_valid[port] && match_source[port] == check_source[port]));
       end
     end
   end
 
-  // One accept a source, and a matched source gets no grant
+  // One accept a source, high-priority grants accepted first, and a matched
+  // source gets no grant
   for (genvar source = 0; source < 32; source++) begin : g_source_check
     always_ff @(posedge clk) begin
       if (rst_n) begin
         one_accept: assert ((accept[source] & (accept[source] - 16'd1)) == '0);
+        high_accept_first: assert (offer_high[source] == '0 || (accept[source] & ~offer_high[source]) == '0);
         matched_not_granted: assert (!(source_matched[source] && source_granted[source]));
       end
     end
