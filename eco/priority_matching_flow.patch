diff -ruN a/flow/config.mk b/flow/config.mk
--- a/flow/config.mk
+++ b/flow/config.mk
@@ -53,6 +53,11 @@
 export SYNTH_ARGS              = -noabc
 export ADDER_MAP_FILE         :=
 
+# The port pacers map for area within the clock period, which brings the
+# drop nearer the planned utilization in the frozen outline
+# (flow/scripts/synth_area.tcl).
+export SYNTH_SCRIPT            = $(FLOW_SCRIPTS)/synth_area.tcl
+
 # ============================================================================
 # Floorplan
 # ============================================================================
@@ -71,6 +76,10 @@
 export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_replace.tcl
 export IO_CONSTRAINTS       = $(FLOW_SCRIPTS)/io_constraints.tcl
 export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/macro_placement.tcl
+
+# The base revision's pins, placed at floorplan, which also keeps the pin
+# placer out of placement (eco/credit_scheduler_pins.tcl).
+export FOOTPRINT_TCL        = $(PROJECT_ROOT)/eco/credit_scheduler_pins.tcl
 export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/regions.tcl
 export PDN_TCL              = $(FLOW_SCRIPTS)/pdn.tcl
 
diff -ruN a/flow/flow.mk b/flow/flow.mk
--- a/flow/flow.mk
+++ b/flow/flow.mk
@@ -52,10 +52,11 @@
                    'import json; print(" ".join(json.load(open("design.json"))["files"]))')
 SYNTH_INPUTS    := $(FLOW_RTL) \
                    constraints/credit_scheduler_flow.sdc constraints/credit_scheduler_func.sdc \
-                   flow/scripts/report_units.tcl
+                   flow/scripts/report_units.tcl flow/scripts/synth_area.tcl \
+                   flow/scripts/abc_area_recovery.script
 FLOORPLAN_INPUTS := flow/scripts/macro_placement.tcl flow/scripts/io_constraints.tcl \
                    flow/scripts/pdn.tcl flow/scripts/scan_replace.tcl flow/scripts/regions.tcl \
-                   flow/scripts/report_floorplan.tcl
+                   flow/scripts/report_floorplan.tcl eco/credit_scheduler_pins.tcl
 GLOBAL_INPUTS   := flow/scripts/scan_stitch.tcl
 PLACE_INPUTS    := flow/scripts/repair_place.tcl flow/scripts/fence_release.tcl flow/scripts/report_place.tcl \
                    flow/scripts/layout_image.py
diff -ruN a/flow/scripts/regions.tcl b/flow/scripts/regions.tcl
--- a/flow/scripts/regions.tcl
+++ b/flow/scripts/regions.tcl
@@ -3,8 +3,11 @@
 # ============================================================================
 
 # The matrix and the matcher share a fence in the centre, between the bank
-# tiles. It is sized for the final revision's logic, which lands there
-# alone. A larger fence would push the rest of the block past 65%.
+# tiles. With priority matching they place about 3,330 um2 in it, near 74%.
+# The fence keeps the base revision's size, because the arbiters' wires
+# grow with it: at 5,972 um2 (56%) the matcher phases kept 2.4 ps at global
+# routing against 54.9 ps at this size, which routed globally without
+# overflow (run drop_trial_2).
 set fence_area   4500.0
 set front_depth  9.0
 set north_band   11.0
