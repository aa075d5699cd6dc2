# ============================================================================
# io_constraints.tcl   pin sides of the block
# ============================================================================

set block  [ord::get_db_block]
set die    [$block getDieArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set width  [expr {[$die dx] / $micron}]
set height [expr {[$die dy] / $micron}]
set middle [expr {$width / 2}]

# Request stream on the west half of the north edge
set_io_pin_constraint -region [format "top:%.3f-%.3f" 8.0 [expr {$middle - 2.0}]] \
  -pin_names {req_valid req_data[*] req_ready}

# Grant stream on the east half of the north edge
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$middle + 2.0}] [expr {$width - 8.0}]] \
  -pin_names {grant_valid grant_data[*] grant_ready}

# Arrival reports and pause on the upper east edge
set_io_pin_constraint -region [format "right:%.3f-%.3f" [expr {$height * 0.55}] [expr {$height - 8.0}]] \
  -pin_names {arr_valid arr_data[*] arr_ready pause[*]}

# Clocks, resets and test pins at the centre of the south edge
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$middle - 12.0}] [expr {$middle + 12.0}]] \
  -pin_names {core_clk ref_clk core_rst_n ref_rst_n scan_en test_mode scan_in[*] scan_out[*]}
