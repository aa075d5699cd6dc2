# ============================================================================
# post_cts.tcl   constraints against the built tree, then repair
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which is
# known only now. SDC_FILE is unset at this stage, so the path comes from
# the flow's own variable.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/credit_scheduler_flow.sdc

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
