# ============================================================================
# pre_grt.tcl   global routing capacity of the lower layers, slew margin
# ============================================================================

# Detailed routing of run full_2 spent its first three passes (2 h at 8
# threads) on M3 shorts (about 2,100 a pass) and M2 end-of-line keep-out
# misses (1,000 to 1,400), while global routing had used 24% of the
# resources on M2 to M7. Fewer global routes on M2 and M3 leave those
# layers to pin access and push long routes up. The placer keeps the
# platform's flat adjustment, since this script runs after it.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40

# Repair of slew at global routing works to 25% under the 0.32 ns limit.
# With its port pacers mapped for area (config.mk), the base repaired to
# the limit in run full_13 and kept 24 pins over it at FF after the routing
# ECO stage, up to 0.331 ns in sign-off's extraction, in pacers 8 and 13
# and on four matcher nets. The drop has worked to this margin since run
# drop_5, whose extracted slew at SS was up to 1.31 times the global-route
# estimate (0.32 ns over 1.31 is 244 ps). The margin is set here so that it
# holds at global routing only, where routes are first known, and
# placement stays as it was.
set ::env(SLEW_MARGIN) 25

# On nets of 60 to 90 loads, sign-off's slew at FF was up to 2.3 times the
# flow's placement estimate in run drop_3, while on nets of a few loads the
# estimate ran high. Repair at global routing splits every signal net to at
# most 32 loads: a bound of 64 put BUFx2 cells on 64 loads at up to 245 ps
# on the estimate, which that ratio would take past the limit. The bound
# holds in the flow's session only; sign-off's constraints are unchanged.
set_max_fanout 32 [current_design]

# Repair does not judge again, in the same call, the nets of the buffers
# that split a net over the bound, so the split is made here, on the
# placement estimate, and the stage's own repair judges the new nets on
# their global routes with the margin above.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)
detailed_placement
