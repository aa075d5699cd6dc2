# ============================================================================
# pre_grt.tcl   global routing capacity of the lower layers
# ============================================================================

# Detailed routing of run full_2 spent its first three passes (2 h at 8
# threads) on M3 shorts (about 2,100 a pass) and M2 end-of-line keep-out
# misses (1,000 to 1,400), while global routing had used 24% of the
# resources on M2 to M7. Fewer global routes on M2 and M3 leave those
# layers to pin access and push long routes up. The placer keeps the
# platform's flat adjustment, since this script runs after it.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
