# ============================================================================
# eco_port_priority_boxes.tcl   boxes of the ECO's cells for the picture
# ============================================================================

read_db $::env(ECO_DB)
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set cells  [open $::env(ECO_CELLS)]
set boxes  [open $::env(ECO_BOXES) w]
set count 0
while {[gets $cells line] >= 0} {
  # Split, since a list read would take the escapes out of the names
  set fields [split $line " "]
  if {[lindex $fields 0] ne "added"} {
    continue
  }
  set inst [$block findInst [lindex $fields 2]]
  if {$inst eq "NULL"} {
    puts "eco_port_priority: FAIL [lindex $fields 2] is not in $::env(ECO_DB)"
    exit 1
  }
  set box [$inst getBBox]
  puts $boxes [format "added %.3f %.3f %.3f %.3f" [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
  incr count
}
close $cells
close $boxes
puts "eco_port_priority: $count added cells"
