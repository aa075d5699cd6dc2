# ============================================================================
# eco_port_priority_cells.tcl   port priority cells on the drop's database
# ============================================================================

proc eco_fail {message} {
  puts "eco_port_priority: FAIL $message"
  exit 1
}

foreach name {ECO_START ECO_PLAN ECO_CHAINS ECO_OUT ECO_CHAINS_OUT ECO_NETS_OUT ECO_CELLS_OUT} {
  if {![info exists ::env($name)]} {
    eco_fail "$name is not set"
  }
}
read_db $::env(ECO_START)
source $::env(ECO_PLAN)
set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Global routing follows the edits, so that new and changed nets get guides
# on the routing stage's layers and capacities. The drop's own copy of
# pre_grt.tcl also repairs and places, so the base's, which sets the
# capacities alone, is read.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
source [file join [file dirname [info script]] pre_grt.tcl]
global_route -start_incremental

# Every net whose pins change is routed again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched [$net getName] 1
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ============================================================================
# Nets that carry one signal
# ============================================================================

# From a named net up through buffers and inverters to the root, then down
# the whole tree, each net with its polarity against the named one
proc signal_nets {net} {
  set polarity 0
  set root $net
  while {1} {
    set driver [driver_of $root]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      set polarity [expr {!$polarity}]
    }
    set root [[$inst findITerm A] getNet]
  }
  set result {}
  set queue [list [list $root $polarity]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item current level
    lappend result $item
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_repeater $inst]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      if {[string match INV* [[$inst getMaster] getName]]} {
        lappend queue [list $output [expr {!$level}]]
      } else {
        lappend queue [list $output $level]
      }
    }
  }
  return $result
}

# Nearest net of the signal's polarity, by its nearest pin, among nets
# with room for one more load
proc nearest_net {net point} {
  lassign $point x y
  set best ""
  set best_distance 0
  foreach item [signal_nets $net] {
    lassign $item candidate polarity
    if {$polarity != 0 || [llength [$candidate getITerms]] > 24} {
      continue
    }
    foreach iterm [$candidate getITerms] {
      lassign [center [$iterm getInst]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    eco_fail "no net of [$net getName]'s polarity has room for a load"
  }
  return $best
}

proc resolve {key} {
  lassign $key kind name
  if {$kind eq "net"} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      eco_fail "net $name of the plan is not in the database"
    }
    return $net
  }
  if {$kind eq "flop"} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      eco_fail "flip-flop $name of the plan is not in the database"
    }
    return [[$inst findITerm QN] getNet]
  }
  eco_fail "unknown key $key"
}

# ============================================================================
# Request terms of the old flag
# ============================================================================

if {[llength $plan_removed] != 1} {
  eco_fail "[llength $plan_removed] flip-flops to remove, one expected"
}
set old_flop [$block findInst [lindex $plan_removed 0]]
if {$old_flop eq "NULL"} {
  eco_fail "[lindex $plan_removed 0] is not in the database"
}

# The tree below the old flag, and its sinks with their polarity against
# the flag's true value
set removed [dict create [$old_flop getName] $old_flop]
set terms   [dict create]
set others  {}
set queue [list [list [[$old_flop findITerm QN] getNet] 1]]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      dict set removed [$inst getName] $inst
      set flip [string match INV* [[$inst getMaster] getName]]
      lappend queue [list [[$inst findITerm Y] getNet] [expr {$inverted ^ $flip}]]
      continue
    }
    lappend others [list $iterm $inverted]
  }
}

# Each term feeds one port's grant arbiter
foreach item $others {
  lassign $item iterm inverted
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set chain_next $inst
    continue
  }
  if {[dict exists $removed [$inst getName]]} {
    continue
  }
  set ports {}
  set queue [list [[$inst findITerm Y] getNet]]
  set visited 0
  while {[llength $queue] > 0 && $visited < 400} {
    set queue [lassign $queue net]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      incr visited
      set name [[$load getInst] getName]
      if {[regexp {g_grant\\\[(\d+)\\\]} $name -> port]} {
        lappend ports $port
      } elseif {[is_repeater [$load getInst]]} {
        lappend queue [[[$load getInst] findITerm Y] getNet]
      } else {
        lappend ports other
      }
    }
  }
  set ports [lsort -unique $ports]
  if {[llength $ports] == 1 && $ports ne "other"} {
    if {$inverted} {
      eco_fail "request term [$inst getName] takes the flag inverted"
    }
    dict lappend terms $ports $iterm
  } else {
    lappend feedback $iterm
  }
}
dict for {port list} $terms {
  if {[llength $list] != 32} {
    eco_fail "port $port has [llength $list] request terms, 32 expected"
  }
}
if {[dict size $terms] != 16} {
  eco_fail "request terms of [dict size $terms] ports found, 16 expected"
}

# The old flag's own next-state logic, where it feeds nothing else
proc exclusive {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return
  }
  set inst [$driver getInst]
  if {[dict exists $::removed [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
    return
  }
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    return
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {$load ne $output && ![dict exists $::removed [[$load getInst] getName]]} {
        return
      }
    }
  }
  dict set ::removed [$inst getName] $inst
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      exclusive [$input getNet]
    }
  }
}
exclusive [[$old_flop findITerm D] getNet]
utl::info FLW 990 "old flag: [dict size $removed] cells to remove, 512 request terms of 16 ports"

# ============================================================================
# Targets of the new cells
# ============================================================================

set targets [dict create]
dict for {port list} $terms {
  set sx 0
  set sy 0
  foreach iterm $list {
    lassign [center [$iterm getInst]] x y
    incr sx $x
    incr sy $y
  }
  dict set port_target $port [list [expr {$sx / 32}] [expr {$sy / 32}]]
}
set enable_flop [$block findInst {u_config_registers/priority_enable$_SDFFE_PN0P_}]
if {$enable_flop eq "NULL"} {
  eco_fail "the priority enable flip-flop is not in the database"
}
set config_target [center $enable_flop]

# Flags and their inverters go to their port's terms, port bits and their
# decode to the enable register, the rest between the pins they join
foreach entry $plan_terms {
  lassign $entry port net inverter
  dict set term_net $port $net
  dict set targets $inverter [dict get $port_target $port]
}
foreach entry $plan_flops {
  lassign $entry name master pins instance
  if {[regexp {priority_active\\\[(\d+)\\\]} $name -> port]} {
    dict set targets $name [dict get $port_target $port]
  } else {
    dict set targets $name $config_target
  }
}

# ============================================================================
# Cells
# ============================================================================

set new_nets [dict create]
proc plan_net {name} {
  if {![dict exists $::new_nets $name]} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
      eco_fail "net $name cannot be created"
    }
    dict set ::new_nets $name $net
    touch $net
  }
  return [dict get $::new_nets $name]
}

set created [dict create]
foreach entry [concat $plan_flops $plan_cells] {
  lassign $entry name master_name pins instance
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    eco_fail "no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    eco_fail "$name is already in the database"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict set created $name [list $inst $pins $instance]
}

# Gates without a target sit between the pins they join
proc pin_point {key} {
  lassign $key kind name
  if {$kind eq "new"} {
    set points {}
    dict for {cell entry} $::created {
      if {[dict exists $::targets $cell]} {
        foreach pin [lindex $entry 1] {
          if {[lindex $pin 1] eq $key} {
            lappend points [dict get $::targets $cell]
          }
        }
      }
    }
    return $points
  }
  set driver [driver_of [resolve $key]]
  if {$driver eq ""} {
    return {}
  }
  return [list [center [$driver getInst]]]
}
set anchored [dict keys $targets]
for {set round 0} {$round < 6} {incr round} {
  dict for {name entry} $created {
    if {$name in $anchored} {
      continue
    }
    set points {}
    foreach pin [lindex $entry 1] {
      lappend points {*}[pin_point [lindex $pin 1]]
    }
    if {[llength $points] == 0} {
      continue
    }
    set sx 0
    set sy 0
    foreach point $points {
      incr sx [lindex $point 0]
      incr sy [lindex $point 1]
    }
    dict set targets $name [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  }
}

# Pins, with each existing signal taken from its nearest net
dict for {name entry} $created {
  lassign $entry inst pins instance
  if {![dict exists $targets $name]} {
    eco_fail "$name has no target"
  }
  lassign [dict get $targets $name] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  foreach pin $pins {
    lassign $pin pin_name key
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      eco_fail "$name has no pin $pin_name"
    }
    if {[lindex $key 0] eq "new"} {
      set net [plan_net [lindex $key 1]]
    } else {
      set net [nearest_net [resolve $key] [list $x $y]]
      touch $net
    }
    $iterm connect $net
  }
}

# Request terms move to their port's flag
dict for {port list} $terms {
  set net [plan_net [dict get $term_net $port]]
  foreach iterm $list {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
}

# ============================================================================
# Scan chains
# ============================================================================

set chains {}
set file [open $::env(ECO_CHAINS)]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) } $line]} {
    lappend chains {}
  } elseif {[regexp {^\s+\d+ \d+ (\S+)$} $line -> name]} {
    lset chains end [concat [lindex $chains end] [list $name]]
  }
}
close $file
set core_chains [expr {[llength $chains] - 1}]

# The old flag leaves its chain: its successor takes its scan input
set old_name [$old_flop getName]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set index [lsearch -exact [lindex $chains $chain] $old_name]
  if {$index >= 0} {
    lset chains $chain [lreplace [lindex $chains $chain] $index $index]
    set old_chain $chain
    break
  }
}
if {![info exists old_chain] || ![info exists chain_next]} {
  eco_fail "the old flag is not on a chain"
}
set scan_net [[$old_flop findITerm SI] getNet]
set next_si [$chain_next findITerm SI]
touch [$next_si getNet]
$next_si disconnect
$next_si connect $scan_net
touch $scan_net

# New flip-flops by count: the shortest core chains first, so that the
# core chains end within one flip-flop of each other, then by place from
# west to east
set new_flops [lmap entry $plan_flops {lindex $entry 0}]
set lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend lengths [list $chain [llength [lindex $chains $chain]]]
}
set counts [dict create]
foreach item $lengths {
  dict set counts [lindex $item 0] 0
}
foreach name $new_flops {
  set shortest [lindex [lsort -integer -index 1 $lengths] 0]
  lassign $shortest chain length
  dict incr counts $chain
  set lengths [lmap item $lengths {
    if {[lindex $item 0] == $chain} {list $chain [expr {$length + 1}]} else {set item}
  }]
}

# Chains in order of their mean x, new flip-flops in order of their x
set chain_x {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set sum 0
  foreach name [lindex $chains $chain] {
    incr sum [lindex [center [$block findInst $name]] 0]
  }
  lappend chain_x [list $chain [expr {$sum / [llength [lindex $chains $chain]]}]]
}
set flop_x [lsort -integer -index 1 [lmap name $new_flops {list $name [lindex [dict get $targets $name] 0]}]]
set position 0
set assignment [dict create]
foreach item [lsort -integer -index 1 $chain_x] {
  set chain [lindex $item 0]
  for {set count 0} {$count < [dict get $counts $chain]} {incr count} {
    dict lappend assignment $chain [lindex $flop_x $position 0]
    incr position
  }
}

# Each new flip-flop goes in ahead of the nearest flip-flop of its chain
# that hangs on a leaf of the core tree, takes over that one's scan input
# and hangs on the same leaf. Both scan paths then stay on one leaf, so
# shift mode needs no hold buffer on them.
set scan_root [$block findNet scan_en]
if {$scan_root eq "NULL"} {
  eco_fail "no scan_en net"
}
dict for {chain names} $assignment {
  foreach name $names {
    set inst [lindex [dict get $created $name] 0]
    set point [dict get $targets $name]
    set order [lindex $chains $chain]
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $order]} {incr index} {
      set candidate [$block findInst [lindex $order $index]]
      if {$candidate eq "NULL"} {
        continue
      }
      set leaf [[$candidate findITerm CLK] getNet]
      if {$leaf eq "NULL" || ![string match clknet_leaf_*core_clk_regs [$leaf getName]] || [llength [$leaf getITerms]] > 18} {
        continue
      }
      lassign [center $candidate] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best < 0} {
      eco_fail "chain $chain has no flip-flop on a leaf with room for $name"
    }
    set follower [$block findInst [lindex $order $best]]
    set follower_si [$follower findITerm SI]
    set input_net [$follower_si getNet]
    touch $input_net
    $follower_si disconnect
    [$inst findITerm SI] connect $input_net
    $follower_si connect [[$inst findITerm QN] getNet]
    set leaf [[$follower findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    touch $leaf
    set se_net [nearest_net $scan_root $point]
    touch $se_net
    [$inst findITerm SE] connect $se_net
    lset chains $chain [linsert $order $best $name]
    dict lappend scan_report $chain "$name ahead of [lindex $order $best] on [$leaf getName], [expr {$best_distance / $units}] um"
  }
}

# ============================================================================
# Old cells out
# ============================================================================

dict for {name inst} $removed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    touch $net
  }
}
dict for {name inst} $removed {
  odb::dbInst_destroy $inst
}
set dead 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr dead
  }
}
global_connect

# ============================================================================
# Placement
# ============================================================================

# Fill comes out, start cells are locked, the new cells are legalized,
# and fill goes back where no new cell landed
set fillers {}
set status [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER_* [$inst getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  } elseif {![dict exists $created [$inst getName]]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name value} $status {
  set inst [$block findInst $name]
  $inst setPlacementStatus $value
}

# Boxes of the new cells
set boxes {}
dict for {name entry} $created {
  set box [[lindex $entry 0] getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set kept 0
set dropped {}
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x2 [expr {$x + [$master getWidth]}]
  set y2 [expr {$y + [$master getHeight]}]
  set overlap 0
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x < $bx2 && $bx1 < $x2 && $y < $by2 && $by1 < $y2} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept
}
global_connect
set moved 0
dict for {name entry} $created {
  lassign [dict get $targets $name] x y
  lassign [center [lindex $entry 0]] cx cy
  set moved [expr {max($moved, abs($cx - $x) + abs($cy - $y))}]
}
utl::info FLW 991 "[dict size $created] cells added, [dict size $removed] removed, $dead nets removed; [llength $dropped] fillers under new cells removed, $kept kept; largest move from target [expr {double($moved) / $units}] um"

# ============================================================================
# Outputs
# ============================================================================

set file [open $::env(ECO_CHAINS_OUT) w]
puts $file "# chain length inversions_at_scan_out"
puts $file "# position inversions_from_scan_in flip_flop"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set length [llength $order]
  puts $file "chain $chain $length [expr {$length % 2}]"
  for {set index 0} {$index < $length} {incr index} {
    puts $file "  $index [expr {$index % 2}] [lindex $order $index]"
  }
}
close $file
set lengths [lmap order [lrange $chains 0 end-1] {llength $order}]
utl::info FLW 992 "core chains [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops"

set file [open $::env(ECO_NETS_OUT) w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
  }
}
close $file

set file [open $::env(ECO_CELLS_OUT) w]
puts $file "# cells added"
dict for {name entry} $created {
  puts $file "added [[[lindex $entry 0] getMaster] getName] $name"
}
puts $file "# cells removed"
foreach name [lsort [dict keys $removed]] {
  puts $file "removed $name"
}
foreach name $dropped {
  puts $file "filler $name"
}
dict for {chain lines} $scan_report {
  foreach line $lines {
    puts $file "scan $chain $line"
  }
}
close $file
if {[catch {global_route -end_incremental -congestion_iterations 30} message]} {
  eco_fail "incremental global routing: $message"
}
set unguided 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getGuides]] == 0} {
    incr unguided
    puts "no guides: $name"
  }
}
if {$unguided > 0} {
  eco_fail "$unguided nets to route have no guides after global routing"
}
utl::info FLW 993 "[dict size $touched] nets to route, each with guides"
write_db $::env(ECO_OUT)
