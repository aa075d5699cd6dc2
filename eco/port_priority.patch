diff --git a/formal/waiting_filter_priority_product.sv b/formal/waiting_filter_priority_product.sv
index 458f829..d9bb9b6 100644
--- a/formal/waiting_filter_priority_product.sv
+++ b/formal/waiting_filter_priority_product.sv
@@ -119,7 +119,7 @@ module waiting_filter_priority_product #(
                                    & ~u_design.u_matcher.source_matched
                                    & {32{u_design.u_matcher.request_enable[port]}};
     assign variant_request_high[port] = variant_request[port] & variant_high[port]
-                                        & {32{u_design.u_matcher.priority_active}};
+                                        & {32{u_design.u_matcher.priority_active[port]}};
 
     always_ff @(posedge core_clk) begin
       if (started) begin
diff --git a/rtl/config_registers.sv b/rtl/config_registers.sv
index b582fb8..29b6c2b 100644
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -16,6 +16,7 @@ module config_registers (
 
   output logic [4:0]        chip_id,
   output logic              priority_enable,
+  output logic [15:0]       priority_ports,
   output logic [5:0][7:0]   class_quantum,
   output logic [15:0][15:0] port_rate,
   output logic [15:0][7:0]  port_depth,
@@ -25,6 +26,7 @@ module config_registers (
 
   localparam logic [15:0] CHIP_ADDRESS     = 16'h0000;
   localparam logic [15:0] PRIORITY_ADDRESS = 16'h0008;
+  localparam logic [15:0] PORTS_ADDRESS    = 16'h0009;
   localparam logic [15:0] QUANTUM_ADDRESS  = 16'h0012;
   localparam logic [11:0] RATE_GROUP       = 12'h010;
   localparam logic [11:0] DEPTH_GROUP      = 12'h020;
@@ -40,6 +42,7 @@ module config_registers (
 
   logic              chip_hit;
   logic              priority_hit;
+  logic              ports_hit;
   logic [5:0]        quantum_hit;
   logic [15:0]       rate_hit;
   logic [15:0]       depth_hit;
@@ -47,6 +50,7 @@ module config_registers (
 
   assign chip_hit     = write_valid & (write_address == CHIP_ADDRESS);
   assign priority_hit = write_valid & (write_address == PRIORITY_ADDRESS);
+  assign ports_hit    = write_valid & (write_address == PORTS_ADDRESS);
 
   always_comb begin
     for (int index = 0; index < 6; index++) begin
@@ -96,6 +100,20 @@ module config_registers (
     end
   end
 
+  // ==========================================================================
+  // Ports that match at two levels
+  // ==========================================================================
+
+  // All ones after reset, so that the enable alone sets every port as in
+  // release 1.1
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      priority_ports <= '1;
+    end else if (ports_hit) begin
+      priority_ports <= write_data[15:0];
+    end
+  end
+
   // ==========================================================================
   // Class quanta
   // ==========================================================================
diff --git a/rtl/credit_scheduler.sv b/rtl/credit_scheduler.sv
index 467e1f1..a316fe3 100644
--- a/rtl/credit_scheduler.sv
+++ b/rtl/credit_scheduler.sv
@@ -91,6 +91,7 @@ module credit_scheduler #(
 
   logic [4:0]          chip_id;
   logic                priority_enable;
+  logic [15:0]         priority_ports;
   logic [5:0][7:0]     class_quantum;
   logic [15:0][15:0]   port_rate;
   logic [15:0][7:0]    port_depth;
@@ -132,6 +133,7 @@ module credit_scheduler #(
     .write_data      (config_data),
     .chip_id         (chip_id),
     .priority_enable (priority_enable),
+    .priority_ports  (priority_ports),
     .class_quantum   (class_quantum),
     .port_rate       (port_rate),
     .port_depth      (port_depth),
@@ -236,6 +238,7 @@ module credit_scheduler #(
     .eligible        (eligible),
     .high_priority   (high_priority),
     .priority_enable (priority_enable),
+    .priority_ports  (priority_ports),
     .pause           (pause),
     .token_one       (token_one),
     .token_two       (token_two),
diff --git a/rtl/matcher.sv b/rtl/matcher.sv
index d3678be..af0abed 100644
--- a/rtl/matcher.sv
+++ b/rtl/matcher.sv
@@ -9,6 +9,7 @@ module matcher (
   input  logic [15:0][31:0]  eligible,
   input  logic [15:0][31:0]  high_priority,
   input  logic               priority_enable,
+  input  logic [15:0]        priority_ports,
   input  logic [15:0]        pause,
   input  logic [15:0]        token_one,
   input  logic [15:0]        token_two,
@@ -57,15 +58,16 @@ module matcher (
     end
   end
 
-  // The priority enable is taken once a cycle, so that all three iterations
-  // of a cycle arbitrate at the same levels after a write mid-traffic.
-  logic                priority_active;
+  // The priority enable and the port bits are taken once a cycle, one flop
+  // a port, so that all three iterations of a cycle arbitrate at the same
+  // levels after a write mid-traffic.
+  logic [15:0]         priority_active;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      priority_active <= 1'b0;
+      priority_active <= '0;
     end else if (cycle_end) begin
-      priority_active <= priority_enable;
+      priority_active <= {16{priority_enable}} & priority_ports;
     end
   end
 
@@ -157,7 +159,7 @@ module matcher (
     end
 
     assign request[port]      = eligible[port] & ~last_pair[port] & ~source_matched & {32{request_enable[port]}};
-    assign request_high[port] = request[port] & high_priority[port] & {32{priority_active}};
+    assign request_high[port] = request[port] & high_priority[port] & {32{priority_active[port]}};
 
     grant_arbiter u_grant_arbiter (
       .request       (request[port]),
