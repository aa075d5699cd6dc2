# ============================================================================
# repair_place.tcl   setup repair at both corners after legalization
# ============================================================================

# The stock placement stage repairs design rules only. Setup is repaired
# here at the slow and fast corners, then placed legally again.
estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
optimize_mirroring
utl::info FLW 940 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

report_worst_slack -max
report_tns
