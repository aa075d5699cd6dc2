# ============================================================================
# check_targets.tcl   floorplan and scan targets of a placed database
# ============================================================================

# Environment: CHECK_DB (database), CHECK_STAGE (place or final, the stage
# of CHECK_DB), CHECK_FLOORPLAN_DB (floorplan database of the same run),
# CHECK_CHAINS (chain map), CHECK_CONFIG (flow settings) and
# CHECK_UTILIZATION (target at floorplan, default 52), and CHECK_LISTED
# and CHECK_PENDING (a pending row's key and the pending list). The last
# line is TARGETS PASS, with a count of listed misses where there are any,
# or TARGETS FAIL.

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

foreach name {CHECK_DB CHECK_FLOORPLAN_DB CHECK_CHAINS CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "TARGETS FAIL: $name is not set or not readable"
    exit 1
  }
}
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : ""}]
if {$stage ni {place final}} {
  puts "TARGETS FAIL: CHECK_STAGE '$stage' is not place or final"
  exit 1
}

# Utilization rule of the block specification, section 4.1: the floorplan
# figure within one point of the target, and later stages at most this many
# points above the floorplan figure
set floorplan_band 1.0
set rise_limit     [dict create place 0.0 final 2.0]

# ============================================================================
# Floorplan database
# ============================================================================

# Standard-cell area over the core outside the macros, fill and decap left
# out. The floorplan database is read into a database object of its own,
# and must still hold the unplaced cells of that stage.
proc utilization_of {block} {
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set core   [$block getCoreArea]
  set core_area  [expr {[$core dx] * double([$core dy]) / ($micron * $micron)}]
  set macro_area 0.0
  set cell_area  0.0
  set macros     0
  set unplaced   0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * double([$master getHeight]) / ($micron * $micron)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } elseif {[$master getType] in {CORE CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
      set cell_area [expr {$cell_area + $area}]
      if {![$inst isPlaced]} {
        incr unplaced
      }
    }
  }
  return [dict create core $core_area macros $macros macro_area $macro_area cell_area $cell_area \
            unplaced $unplaced utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}] \
            with_macros [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

set floorplan_db [odb::dbDatabase_create]
if {[catch {odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_DB)} message]} {
  puts "TARGETS FAIL: floorplan database unread: $message"
  exit 1
}
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan [utilization_of $floorplan_block]
set floorplan_die [[$floorplan_block getDieArea] dx]x[[$floorplan_block getDieArea] dy]
odb::dbDatabase_destroy $floorplan_db
if {[dict get $floorplan unplaced] == 0} {
  puts "TARGETS FAIL: CHECK_FLOORPLAN_DB has every cell placed, so it is no floorplan database"
  exit 1
}

read_db $::env(CHECK_DB)
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die    [$block getDieArea]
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
# Stage of the database
# ============================================================================

# The stage named by the caller must match the database: every cell
# placed, and signal wires only after routing.
set measured [utilization_of $block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "Stage $stage: [dict get $measured unplaced] unplaced cells, $routed routed signal nets"
switch $stage {
  place {
    set consistent [expr {[dict get $measured unplaced] == 0 && $routed == 0}]
  }
  final {
    set consistent [expr {[dict get $measured unplaced] == 0 && $routed > 0}]
  }
}
if {!$consistent} {
  fail "the database does not hold a $stage stage"
}
if {"[$die dx]x[$die dy]" ne $floorplan_die || [dict get $floorplan macros] != [dict get $measured macros]} {
  fail "the floorplan database has another outline or macro count than the checked one"
}

# ============================================================================
# Utilization
# ============================================================================

set target 52.0
if {[info exists ::env(CHECK_UTILIZATION)] && $::env(CHECK_UTILIZATION) ne ""} {
  set target $::env(CHECK_UTILIZATION)
}
if {![string is double -strict $target]} {
  puts "TARGETS FAIL: CHECK_UTILIZATION '$target' is not a number"
  exit 1
}
set at_floorplan [dict get $floorplan utilization]
set at_stage     [dict get $measured utilization]
set rise         [expr {$at_stage - $at_floorplan}]
puts [format "Utilization outside the macros %.1f%% at floorplan, %.1f%% at %s (%+.1f points), with the macros %.1f%%" \
  $at_floorplan $at_stage $stage $rise [dict get $measured with_macros]]

# A floorplan figure outside the band stays a failure unless the pending
# list has a row for it (CHECK_LISTED names its key) giving a figure at
# floorplan no lower than the one measured. The miss is then reported open.
set listed ""
if {[info exists ::env(CHECK_LISTED)] && $::env(CHECK_LISTED) ne ""} {
  if {![info exists ::env(CHECK_PENDING)] || ![file readable $::env(CHECK_PENDING)]} {
    puts "TARGETS FAIL: CHECK_LISTED is set and CHECK_PENDING is not readable"
    exit 1
  }
  set pending_file [open $::env(CHECK_PENDING)]
  foreach line [split [read $pending_file] "\n"] {
    if {[lindex $line 0] eq $::env(CHECK_LISTED)} {
      if {![regexp {([0-9]+\.[0-9])% at floorplan} $line -> listed]} {
        puts "TARGETS FAIL: pending row $::env(CHECK_LISTED) gives no figure at floorplan"
        exit 1
      }
    }
  }
  close $pending_file
  if {$listed eq ""} {
    puts "TARGETS FAIL: signoff/pending has no row $::env(CHECK_LISTED)"
    exit 1
  }
}

set open_items 0
if {abs($at_floorplan - $target) > $floorplan_band} {
  set message [format "utilization %.1f%% at floorplan is not within %.0f point of the target %.0f%%" \
    $at_floorplan $floorplan_band $target]
  if {$listed ne "" && $at_floorplan <= $listed + 0.05} {
    incr open_items
    puts "OPEN: $message, listed in signoff/pending ($::env(CHECK_LISTED), $listed%)"
  } else {
    fail $message
  }
}
set allowed [dict get $rise_limit $stage]
if {$rise > $allowed} {
  fail [format "utilization rose %.1f points from floorplan to %s, at most %.1f allowed" $rise $stage $allowed]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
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

if {$failures == 0 && $open_items > 0} {
  puts "TARGETS OPEN: $open_items listed miss, nothing else failed"
} elseif {$failures == 0} {
  puts "TARGETS PASS"
} else {
  puts "TARGETS FAIL ($failures)"
  exit 1
}
