# ============================================================================
# credit_scheduler_flow.sdc   flow constraints, test controls left free
# ============================================================================

# The functional constraints without the case analysis on scan_en and
# test_mode, so that placement and repair also see the shift paths.
set ::scan_controls_free 1
source [file join $::env(CONSTRAINTS_DIR) credit_scheduler_func.sdc]
