# ============================================================================
# pins_from_base.tcl   the base revision's pins after the pin placer
# ============================================================================

# The pin placer places the pins from each build's own placement. They are
# put back where release 1.0's base revision has them, which every later
# release and the drop keep, and the database is written again, because
# the flow writes it before this hook runs.
source $::env(PROJECT_ROOT)/eco/credit_scheduler_pins.tcl
orfs_write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
