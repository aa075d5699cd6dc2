# ============================================================================
# check_targets.tcl   floorplan and scan targets of a placed database
# ============================================================================

# Environment: CHECK_DB (placed database), CHECK_CHAINS (chain map),
# CHECK_CONFIG (flow settings), CHECK_UTILIZATION (target, default 52). The
# last line is TARGETS PASS or TARGETS FAIL.

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

foreach name {CHECK_DB CHECK_CHAINS CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "TARGETS FAIL: $name is not set or not readable"
    exit 1
  }
}

read_db $::env(CHECK_DB)
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set die_w  [expr {[$die dx] / $micron}]
set die_h  [expr {[$die dy] / $micron}]

# ============================================================================
# Outline
# ============================================================================

set ratio [expr {$die_w / $die_h}]
puts [format "Outline %.3f x %.3f um, ratio %.4f" $die_w $die_h $ratio]
if {abs($ratio - 1.5) > 0.005} {
  fail [format "outline ratio %.4f is not 3:2 with the wide side north" $ratio]
}

# ============================================================================
# Utilization
# ============================================================================

set core_area  [expr {[$core dx] * double([$core dy]) / ($micron * $micron)}]
set macro_area 0.0
set cell_area  0.0
set macros     {}
set cells      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * double([$master getHeight]) / ($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] in {CORE CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set free_area   [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set with_macros [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Utilization outside the macros %.1f%%, with the macros %.1f%%" $utilization $with_macros]

# Placement removes synthesis buffers and repair adds its own, so the
# placed figure may lie a few points either side of the floorplan target:
# 52% for the base revision, 56% for the priority drop (CHECK_UTILIZATION).
set target 52.0
if {[info exists ::env(CHECK_UTILIZATION)] && $::env(CHECK_UTILIZATION) ne ""} {
  set target $::env(CHECK_UTILIZATION)
}
set low  [expr {$target - 5.0}]
set high [expr {$target + 5.0}]
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" $utilization $low $high]
}

# ============================================================================
# Macros: count, orientation and keep-outs
# ============================================================================

if {[llength $macros] != 16} {
  fail "[llength $macros] register files, 16 expected"
}

set tiles [dict create]
foreach inst $macros {
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    fail "register file [$inst getName] is outside a bank"
    continue
  }
  dict lappend tiles $bank $inst
}
dict for {bank insts} $tiles {
  if {[llength $insts] != 2} {
    fail "bank $bank has [llength $insts] register files"
    continue
  }
  set orients {}
  foreach inst $insts {
    dict set orients [$inst getOrient] $inst
  }
  if {![dict exists $orients MY] || ![dict exists $orients R0]} {
    fail "bank $bank register files are not one MY and one R0: [dict keys $orients]"
    continue
  }

  # Pins face each other: the mirrored one to the west, same row
  set west [[dict get $orients MY] getBBox]
  set east [[dict get $orients R0] getBBox]
  if {[$west xMax] >= [$east xMin] || [$west yMin] != [$east yMin]} {
    fail "bank $bank register file pins do not face each other across the tile"
  }
  if {[$west getDY] <= [$west getDX]} {
    fail "bank $bank register files are not upright"
  }
}

# Keep-outs: no row reaches within 1 um of a register file, so that
# nothing is placed there
set halo_min [expr {round(1.0 * $micron)}]
set blocked 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_min}]
  set y0 [expr {[$box yMin] - $halo_min}]
  set x1 [expr {[$box xMax] + $halo_min}]
  set y1 [expr {[$box yMax] + $halo_min}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} {
      incr blocked
    }
  }
}
puts "Rows reaching into a register file's 1 um keep-out: $blocked"
if {$blocked > 0} {
  fail "$blocked rows reach into a register file's keep-out"
}

# ============================================================================
# Pin sides
# ============================================================================

proc pin_side {bterm} {
  upvar #0 die die
  set side {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] == [$die yMax]} {
      return [list north [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    }
    if {[$box yMin] == [$die yMin]} {
      return [list south [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    }
    if {[$box xMax] == [$die xMax]} {
      return [list east [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    if {[$box xMin] == [$die xMin]} {
      return [list west [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  return [list none 0]
}

set die_x_mid [expr {([$die xMin] + [$die xMax]) / 2.0}]
set die_y_mid [expr {([$die yMin] + [$die yMax]) / 2.0}]
set die_third [expr {[$die dx] / 3.0}]
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  lassign [pin_side $bterm] side position
  if {[regexp {^req_} $name]} {
    set wanted "north, west half"
    set good [expr {$side eq "north" && $position < $die_x_mid}]
  } elseif {[regexp {^grant_} $name]} {
    set wanted "north, east half"
    set good [expr {$side eq "north" && $position > $die_x_mid}]
  } elseif {[regexp {^(arr_|pause)} $name]} {
    set wanted "east, upper half"
    set good [expr {$side eq "east" && $position > $die_y_mid}]
  } else {
    set wanted "south, centre third"
    set good [expr {$side eq "south" && abs($position - $die_x_mid) < $die_third / 2.0}]
  }
  if {!$good} {
    incr misplaced
    if {$misplaced <= 10} {
      fail "pin $name is on $side, wanted $wanted"
    }
  }
}
puts "Pins off their side: $misplaced of $signal_pins"
if {$misplaced > 10} {
  fail "[expr {$misplaced - 10}] more pins off their side"
}

# ============================================================================
# Scan chains
# ============================================================================

set lengths [dict create]
set map [open $::env(CHECK_CHAINS)]
while {[gets $map line] >= 0} {
  if {[regexp {^chain (\d+) (\d+) } $line -> chain length]} {
    dict set lengths $chain $length
  }
}
close $map
if {[dict size $lengths] != 17} {
  fail "[dict size $lengths] chains in the map, 17 expected"
} else {
  set core_lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_lengths [dict get $lengths $chain]
  }
  set longest  [tcl::mathfunc::max {*}$core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  puts "Core chains $shortest to $longest flip-flops, reference chain [dict get $lengths 16]"
  if {$longest - $shortest > 1} {
    fail "core chains differ by [expr {$longest - $shortest}] flip-flops"
  }
}
for {set chain 0} {$chain < 17} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0} {
      fail "$port is not wired to a chain"
    }
  }
}

# ============================================================================
# Routing and supply layers
# ============================================================================

set settings [open $::env(CHECK_CONFIG)]
set top_layer {}
while {[gets $settings line] >= 0} {
  regexp {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $line -> top_layer
}
close $settings
# The routed layers themselves are held by sign-off's routing check
puts "Top routing layer $top_layer"
if {$top_layer ne "M7"} {
  fail "signals may route on $top_layer, M7 is the top signal layer"
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "$net_name has no straps on $layer"
    }
  }
}

if {$failures == 0} {
  puts "TARGETS PASS"
} else {
  puts "TARGETS FAIL ($failures)"
  exit 1
}
