diff -ruN a/flow/config.mk b/flow/config.mk
--- a/flow/config.mk
+++ b/flow/config.mk
@@ -53,6 +53,10 @@
 export SYNTH_ARGS              = -noabc
 export ADDER_MAP_FILE         :=
 
+# Units off the matcher loop map for area, which keeps the drop near the
+# planned utilization in the frozen outline (flow/scripts/synth_area.tcl).
+export SYNTH_SCRIPT            = $(FLOW_SCRIPTS)/synth_area.tcl
+
 # ============================================================================
 # Floorplan
 # ============================================================================
diff -ruN a/flow/flow.mk b/flow/flow.mk
--- a/flow/flow.mk
+++ b/flow/flow.mk
@@ -52,7 +52,8 @@
                    'import json; print(" ".join(json.load(open("design.json"))["files"]))')
 SYNTH_INPUTS    := design.json $(FLOW_RTL) \
                    constraints/credit_scheduler_flow.sdc constraints/credit_scheduler_func.sdc \
-                   flow/scripts/report_units.tcl
+                   flow/scripts/report_units.tcl flow/scripts/synth_area.tcl \
+                   flow/scripts/abc_area_recovery.script
 FLOORPLAN_INPUTS := flow/scripts/macro_placement.tcl flow/scripts/io_constraints.tcl \
                    flow/scripts/pdn.tcl flow/scripts/scan_replace.tcl flow/scripts/regions.tcl \
                    flow/scripts/report_floorplan.tcl
diff -ruN a/flow/scripts/regions.tcl b/flow/scripts/regions.tcl
--- a/flow/scripts/regions.tcl
+++ b/flow/scripts/regions.tcl
@@ -3,9 +3,10 @@
 # ============================================================================
 
 # The matrix and the matcher share a fence in the centre, between the bank
-# tiles. It is sized for the final revision's logic, which lands there
-# alone. A larger fence would push the rest of the block past 65%.
-set fence_area   4500.0
+# tiles. With priority matching they place 3,110 um2 there (run
+# drop_trial), so the fence holds them near 52%, and the rest of the block
+# stays near 56% once the units off the matcher loop map for area.
+set fence_area   5950.0
 set front_depth  9.0
 set north_band   11.0
 
