# ============================================================================
# report_floorplan.tcl   outline and utilization at floorplan
# ============================================================================

read_db $::env(FLOW_RESULTS)/2_floorplan.odb
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die    [$block getDieArea]
set core   [$block getCoreArea]

set macro_area 0.0
set cell_area  0.0
set tap_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]

puts [format "Die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2)" \
  [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}] \
  [expr {[$core dx] / $micron}] [expr {[$core dy] / $micron}] $core_area]
puts [format "Cells %.1f um2 with scan flip-flops, taps %.1f um2, macros %.1f um2" \
  $cell_area $tap_area $macro_area]
puts [format "Utilization outside the macros %.1f%%, with the macros (signoff) %.1f%%" \
  [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}] \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
