# ============================================================================
# credit_scheduler_views_shift.sdc   scan shift constraints for the timing views
# ============================================================================

# The shift constraints without board drivers and loads, for the same
# reasons as the functional model's file: write_timing_model would add the
# clock port's driving cell to every arc and count the port load twice.
rename set_driving_cell views_set_driving_cell
rename set_load         views_set_load
proc set_driving_cell {args} {}
proc set_load         {args} {}

source [file join [file dirname [info script]] credit_scheduler_shift.sdc]

rename set_driving_cell {}
rename set_load         {}
rename views_set_driving_cell set_driving_cell
rename views_set_load         set_load
