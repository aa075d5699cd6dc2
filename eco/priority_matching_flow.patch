diff -ruN a/flow/config.mk b/flow/config.mk
--- a/flow/config.mk
+++ b/flow/config.mk
@@ -114,15 +114,15 @@
 # buffer four levels above the register file's nearest leaf, where the
 # fastest buffer and gate come about 20 to 40 ps early on the estimate
 # (post_cts.tcl), and drives its own net to the gates beside the macro.
-# Each pin is tuned to its arrival in release 1.0 (run full_5),
+# Each pin is tuned to its arrival in release 1.0 (run drop_5),
 # REGFILE_CLOCK_AIM ps earlier, by the buffer's flavour and the gates'
 # strength and flavour within the DC family of ICG cells; each kind shares
 # one footprint, so the routing ECO stage chooses again on extracted wires
-# at both corners. The placement estimate after the tree read 29.9 ps above
-# sign-off's extraction on these pins in that run (27.5 to 32.7 ps), which
+# at both corners. The placement estimate after the tree read 21.9 ps above
+# sign-off's extraction on these pins in that run (18.3 to 23.5 ps), which
 # REGFILE_CLOCK_OFFSET takes back.
-export REGFILE_CLOCK_TARGETS  = $(PROJECT_ROOT)/runs/regfile_clock_1_0_base.csv
-export REGFILE_CLOCK_OFFSET   = -29.9
+export REGFILE_CLOCK_TARGETS  = $(PROJECT_ROOT)/runs/regfile_clock_1_0_priority.csv
+export REGFILE_CLOCK_OFFSET   = -21.9
 export REGFILE_CLOCK_AIM      = 1.0
 export REGFILE_GATE_STRENGTHS = x4DC x5p33DC x6p67DC x8DC
 export REGFILE_BUFFER_LEVEL   = 4
diff -ruN a/flow/scripts/pre_grt.tcl b/flow/scripts/pre_grt.tcl
--- a/flow/scripts/pre_grt.tcl
+++ b/flow/scripts/pre_grt.tcl
@@ -1,5 +1,5 @@
 # ============================================================================
-# pre_grt.tcl   global routing capacity of the lower layers, slew margin
+# pre_grt.tcl   global routing capacity of the lower layers
 # ============================================================================
 
 # Detailed routing of run full_2 spent its first three passes (2 h at 8
@@ -11,29 +11,36 @@
 set_global_routing_layer_adjustment M2 0.50
 set_global_routing_layer_adjustment M3 0.40
 
-# Repair of slew at global routing works to 25% under the 0.32 ns limit.
-# With its port pacers mapped for area (config.mk), the base repaired to
-# the limit in run full_13 and kept 24 pins over it at FF after the routing
-# ECO stage, up to 0.331 ns in sign-off's extraction, in pacers 8 and 13
-# and on four matcher nets. The drop has worked to this margin since run
-# drop_5, whose extracted slew at SS was up to 1.31 times the global-route
-# estimate (0.32 ns over 1.31 is 244 ps). The margin is set here so that it
-# holds at global routing only, where routes are first known, and
-# placement stays as it was.
+# The drop's repair of slew at global routing works to 25% under the
+# 0.32 ns limit. On run drop_5's pins over 200 ps, sign-off's extracted
+# slew at SS was up to 1.31 times the global-route estimate, on a matcher
+# net in the centre region whose coupling the layer values do not allow
+# for, and 0.32 ns over 1.31 is 244 ps. Run drop_1 repaired to the limit
+# and left 43 pins at up to 0.339 ns in sign-off's extraction. The margin
+# is set here so that it holds at global routing only, where routes are
+# first known, and placement stays as it was.
 set ::env(SLEW_MARGIN) 25
 
-# On nets of 60 to 90 loads, sign-off's slew at FF was up to 2.3 times the
-# flow's placement estimate in run drop_3, while on nets of a few loads the
-# estimate ran high. Repair at global routing splits every signal net to at
-# most 32 loads: a bound of 64 put BUFx2 cells on 64 loads at up to 245 ps
-# on the estimate, which that ratio would take past the limit. The bound
-# holds in the flow's session only; sign-off's constraints are unchanged.
+# Run drop_3 kept 17 pins over the slew limit at FF (up to 0.331 ns in
+# sign-off's extraction), all loads of the reference tick's broadcast to
+# the pacers, 78 loads on one BUFx10; drop_1's misses were one reset
+# branch of 66 loads. On nets of 60 to 90 loads, sign-off's slew at FF
+# was up to 2.3 times the flow's placement estimate (141 against 331 ps
+# on the tick), while on nets of a few loads the estimate ran high.
+# Run drop_3 kept 480 signal nets of over 32 loads. Repair at global
+# routing now splits every signal net to at most 32 loads: a bound of 64
+# put BUFx2 cells on 64 loads at up to 245 ps on the estimate, which that
+# ratio would take past the limit. The bound holds in the flow's session only;
+# sign-off's constraints are unchanged.
 set_max_fanout 32 [current_design]
 
 # Repair does not judge again, in the same call, the nets of the buffers
-# that split a net over the bound, so the split is made here, on the
-# placement estimate, and the stage's own repair judges the new nets on
-# their global routes with the margin above.
+# that split a net over the bound. In run drop_5 eight such BUFx2 cells
+# kept 32 scan enable loads each, at 305 to 348 ps on the stage's
+# global-route estimate, and one net read 0.326 ns in sign-off's
+# extraction until the routing ECO swapped its driver. The split is made
+# here, on the placement estimate, so that the stage's own repair judges
+# the new nets on their global routes with the margin above.
 set_dont_use $::env(DONT_USE_CELLS)
 estimate_parasitics -placement
 repair_design -slew_margin $::env(SLEW_MARGIN)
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
