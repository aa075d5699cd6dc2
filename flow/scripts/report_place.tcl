# ============================================================================
# report_place.tcl   timing, density and utilization after placement
# ============================================================================

# Setup at the slow corner with the functional constraints, on placement
# parasitics. The database is also written as DEF for the layout picture.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(FLOW_RESULTS)/3_place.odb
source constraints/credit_scheduler_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc unit_of {name} {
  set head [lindex [split [string map {\\ {}} $name] /] 0]
  regsub {\[\d+\]} $head {[*]} head
  return $head
}

# ============================================================================
# Setup
# ============================================================================

puts "\n== Setup, slow corner"
report_worst_slack -max -digits 1
report_tns -digits 1

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 200]
set worst [dict create]
set matcher_worst 1e9
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  set key   "[unit_of $start] -> [unit_of $end]"
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack $start $end]
  }
  if {[regexp {^u_matcher/} $end] && [regexp {^(u_matcher|u_eligibility_matrix)/} $start]} {
    set matcher_worst [expr {min($matcher_worst, $slack)}]
  }
}

puts "\n== Worst setup path by unit, slack under 200 ps"
puts [format "%8s  %-48s %s" slack_ps units "start -> end"]
foreach key [lsort -command {apply {{a b} {
    upvar worst worst
    expr {[lindex [dict get $worst $a] 0] < [lindex [dict get $worst $b] 0] ? -1 : 1}
  }}} [dict keys $worst]] {
  lassign [dict get $worst $key] slack start end
  puts [format "%8.1f  %-48s %s -> %s" $slack $key $start $end]
}
if {$matcher_worst < 1e9} {
  puts [format "\nMatcher phases (to u_matcher from u_matcher or u_eligibility_matrix): %.1f ps" $matcher_worst]
} else {
  puts "\nMatcher phases: no path under 200 ps of slack"
}

# ============================================================================
# Cells, area and density
# ============================================================================

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
set macro_area 0.0
set cell_area 0.0
set tap_area 0.0
set cells 0
set slvt 0
set fence_cell_area 0.0
set fence_property [odb::dbStringProperty_find $block centre_fence]
if {$fence_property ne "NULL"} {
  lassign [$fence_property getValue] fence_x0 fence_y0 fence_x1 fence_y1
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {$fence_property ne "NULL"} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $fence_x0 && $x < $fence_x1 && $y > $fence_y0 && $y < $fence_y1} {
      set fence_cell_area [expr {$fence_cell_area + $area}]
    }
  }
}

puts "\n== Cells and utilization"
puts [format "Placed cells %d (taps and macros aside), SLVT %d (%.1f%%)" \
  $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "Core %.1f um2, macros %.1f um2, cells %.1f um2, taps %.1f um2" \
  $core_area $macro_area $cell_area $tap_area]
puts [format "Utilization outside the macros %.1f%%, with the macros (signoff) %.1f%%" \
  [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}] \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
if {$fence_property ne "NULL"} {
  set fence_area [expr {($fence_x1 - $fence_x0) * ($fence_y1 - $fence_y0) / $micron / $micron}]
  puts [format "Centre fence %.1f um2, cells %.1f um2, density %.1f%%" \
    $fence_area $fence_cell_area [expr {100.0 * $fence_cell_area / $fence_area}]]
}

# ============================================================================
# Shapes for the layout picture
# ============================================================================

set kinds {
  u_message_ingest ingest  u_config_registers ingest  g_bank bank
  u_eligibility_matrix matrix  g_pacer pacer  u_reference_ticker ticker
  u_matcher matcher  u_grant_packer packer  u_core_reset wrappers
  u_ref_reset wrappers  u_tick_receiver wrappers
}
proc box_line {kind box micron} {
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $micron}] \
    [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}

set shapes [open $::env(FLOW_SUMMARY)/3_place.shapes w]
puts $shapes [box_line die [$block getDieArea] $micron]
puts $shapes [box_line core $core $micron]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "M9"} {
        puts $shapes [box_line strap $wire $micron]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    continue
  } else {
    set head [regsub {\\?\[.*} [lindex [split [$inst getName] /] 0] {}]
    set kind [expr {[dict exists $kinds $head] ? [dict get $kinds $head] : "top"}]
  }
  puts $shapes [box_line $kind [$inst getBBox] $micron]
}
if {$fence_property ne "NULL"} {
  puts $shapes [format "fence %.3f %.3f %.3f %.3f" [expr {$fence_x0 / $micron}] \
    [expr {$fence_y0 / $micron}] [expr {$fence_x1 / $micron}] [expr {$fence_y1 / $micron}]]
}
close $shapes
