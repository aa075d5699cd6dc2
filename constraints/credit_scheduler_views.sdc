# ============================================================================
# credit_scheduler_views.sdc   functional constraints for the timing views
# ============================================================================

# The functional constraints without board drivers and loads, which the
# chip gives the model's pins instead. write_timing_model adds the clock
# port's driving cell to every arc (36 ps at SS in run full_4), and a port
# load that was set when the model is written stays in the output arcs,
# so the load axis counts it twice (11.5 ps on req_ready at SS for 5 fF).
# The functional file is read through stubs rather than copied, so that
# the views follow every other change to it.
rename set_driving_cell views_set_driving_cell
rename set_load         views_set_load
proc set_driving_cell {args} {}
proc set_load         {args} {}

source [file join [file dirname [info script]] credit_scheduler_func.sdc]

rename set_driving_cell {}
rename set_load         {}
rename views_set_driving_cell set_driving_cell
rename views_set_load         set_load
