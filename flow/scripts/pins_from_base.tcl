# ============================================================================
# pins_from_base.tcl   the base revision's pins after the pin placer
# ============================================================================

# The pin placer places the drop's pins from the drop's own placement. They
# are put back where the base revision has them, and the database is written
# again, because the flow writes it before this hook runs.
source $::env(PROJECT_ROOT)/eco/credit_scheduler_pins.tcl
orfs_write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
