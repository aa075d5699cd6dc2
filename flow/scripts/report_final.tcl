# ============================================================================
# report_final.tcl   cells, utilization and picture of a routed block
# ============================================================================

# Timing of the final database is sign-off's. This report counts what the
# tree and repair added and writes the shapes for the layout picture.
set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "6_final.odb"}]
read_db $::env(FLOW_RESULTS)/$database
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# ============================================================================
# Cells by kind
# ============================================================================

set counts [dict create logic 0 hold 0 clock 0 taps 0 fill 0 slvt 0]
set areas  [dict create logic 0.0 macros 0.0 taps 0.0 fill 0.0 centre 0.0]
set fence  [odb::dbStringProperty_find $block centre_fence]
if {$fence ne "NULL"} {
  lassign [$fence getValue] fence_x0 fence_y0 fence_x1 fence_y1
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * double([$master getHeight]) / $micron / $micron}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    dict set areas taps [expr {[dict get $areas taps] + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr counts fill
    dict set areas fill [expr {[dict get $areas fill] + $area}]
    continue
  }
  dict incr counts logic
  dict set areas logic [expr {[dict get $areas logic] + $area}]
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  if {[string match hold* [$inst getName]]} {
    dict incr counts hold
  }
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    dict incr counts clock
  }
  if {$fence ne "NULL"} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $fence_x0 && $x < $fence_x1 && $y > $fence_y0 && $y < $fence_y1} {
      dict set areas centre [expr {[dict get $areas centre] + $area}]
    }
  }
}

set core      [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $micron / $micron}]
set free_area [expr {$core_area - [dict get $areas macros]}]
set used      [expr {[dict get $areas logic] + [dict get $areas taps]}]

puts "\n== Cells and utilization, $database"
puts [format "Cells %d (taps, fill and macros aside), hold buffers %d, clock buffers %d" \
  [dict get $counts logic] [dict get $counts hold] [dict get $counts clock]]
puts [format "SLVT %d (%.1f%%)" [dict get $counts slvt] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts logic]}]]
puts [format "Core %.1f um2, macros %.1f um2, cells %.1f um2, taps %.1f um2, fill and decap %.1f um2" \
  $core_area [dict get $areas macros] [dict get $areas logic] [dict get $areas taps] [dict get $areas fill]]
puts [format "Utilization outside the macros %.1f%%, with the macros (signoff) %.1f%%" \
  [expr {100.0 * $used / $free_area}] [expr {100.0 * ($used + [dict get $areas macros]) / $core_area}]]
if {$fence ne "NULL"} {
  set fence_area [expr {($fence_x1 - $fence_x0) * double($fence_y1 - $fence_y0) / $micron / $micron}]
  puts [format "Centre fence %.1f um2, cells %.1f um2, density %.1f%%" \
    $fence_area [dict get $areas centre] [expr {100.0 * [dict get $areas centre] / $fence_area}]]
}

# ============================================================================
# Shapes for the layout picture
# ============================================================================

source flow/scripts/layout_shapes.tcl
write_layout_shapes $block $::env(FLOW_SUMMARY)/[file rootname $database].shapes
