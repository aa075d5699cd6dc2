# ============================================================================
# post_cts.tcl   register-file gates onto the tree, then repair
# ============================================================================

set block [ord::get_db_block]

# Each register-file clock gate stands beside its clock pin, fed from a
# net of the register tree near the pin, so that the pin is clocked at a
# leaf's time. Hung on a leaf directly, the register files' pins were the
# latest sinks of the tree (373 ps against a mean of 313 ps in the first
# full run). Each gate takes the place and tap of the buffer that stood
# there in release 1.0, and its strength and flavour then set its pin's
# arrival (regfile_clock.tcl).
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_regs [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend leaves [list [$iterm getInst] $x $y]
    }
  }
}

set micron [expr {double([$block getDbUnitsPerMicron])}]
set ::regfile_taps {}

# Nets of the gates' tap level, each with its driver's output, for a gate
# whose nearest tap net is full
proc tap_chain {leaf_buffer} {
  set taps [list [list [[$leaf_buffer findITerm Y] getNet] [$leaf_buffer findITerm Y]]]
  set buffer $leaf_buffer
  while {1} {
    set net [[$buffer findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
      break
    }
    lappend taps [list $net $driver]
    set buffer [$driver getInst]
  }
  return $taps
}
set level_nets {}
foreach leaf $leaves {
  set taps [tap_chain [lindex $leaf 0]]
  if {[llength $taps] > $::env(REGFILE_GATE_LEVEL)} {
    lassign [lindex $taps $::env(REGFILE_GATE_LEVEL)] net driver
    dict set level_nets [$net getName] [list $net $driver]
  }
}
set tap_gates {}
foreach entry $::regfile_gates {
  lassign $entry gate_name inst_name pin root_name
  set gate [$block findInst $gate_name]
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm $pin] getAvgXY] found pin_x pin_y

  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_buffer x y
    if {![string match "*_${root_name}_regs" [[[$leaf_buffer findITerm Y] getNet] getName]]} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 932 "no leaf of $root_name near $inst_name"
  }

  # Nets from the leaf up to the root. In the drop's first tree one tap net
  # took 8 gates, whose clock pins and wires made its leaves the latest
  # sinks, 14 ps after release 1.0's latest on the estimate, so a tap net
  # takes at most REGFILE_TAP_GATES gates and the next takes the nearest
  # net of its level with room.
  set taps [tap_chain $best]
  set level [expr {min($::env(REGFILE_GATE_LEVEL), [llength $taps] - 1)}]
  set tap_name [[lindex $taps $level 0] getName]
  if {[dict exists $tap_gates $tap_name] && [dict get $tap_gates $tap_name] >= $::env(REGFILE_TAP_GATES)} {
    set nearest ""
    set nearest_distance 0
    dict for {name entry} $level_nets {
      if {[dict exists $tap_gates $name] && [dict get $tap_gates $name] >= $::env(REGFILE_TAP_GATES)} {
        continue
      }
      lassign [[[lindex $entry 1] getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $entry
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      utl::error FLW 937 "no tap net with room for $gate_name"
    }
    set taps [lreplace $taps $level $level $nearest]
    set tap_name [[lindex $nearest 0] getName]
  }
  dict incr tap_gates $tap_name
  dict set ::regfile_taps $gate_name $taps

  # Beside the macro edge that holds the clock pin, outside its halo
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - round(2.5 * $micron)}]
  } else {
    set x [expr {[$box xMax] + round(1.5 * $micron)}]
  }
  $gate setLocation [expr {round($x)}] [expr {round($pin_y)}]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect [lindex $taps $level 0]
  dict set ::regfile_levels $gate_name $level
  utl::info FLW 933 [format "%s/%s gated by %s on %s, level %d above a leaf %.1f um away" \
    $inst_name $pin $gate_name [[lindex $taps $level 0] getName] $level [expr {$best_distance / $micron}]]
}

# The two gates of a register file load their tap net with 11.8 fF of
# clock pins, where release 1.0's buffer put 1.2 fF, and the tree builder
# never saw that load. It made the leaves below those nets up to 4 ps
# later on the estimate, so their drivers take the next buffer up.
set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set tap_drivers {}
foreach entry $::regfile_gates {
  set driver [[[[$block findInst [lindex $entry 0]] findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUFx12_* [[[$driver getInst] getMaster] getName]]} {
    dict set tap_drivers [[$driver getInst] getName] [$driver getInst]
  }
}
foreach driver [dict values $tap_drivers] {
  $driver swapMaster $tap_master
}
utl::info FLW 934 "[dict size $tap_drivers] tap nets of register-file gates driven by [$tap_master getName]"
global_connect

source $::env(FLOW_SCRIPTS)/scan_restitch.tcl

# Port budgets count from the mean clock arrival at the registers, which is
# known only now. SDC_FILE is unset at this stage, so the path comes from
# the flow's own variable.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/credit_scheduler_flow.sdc

set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
estimate_parasitics -placement
report_clock_skew
repair_timing_helper

detailed_placement
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/regfile_clock.tcl
check_placement -verbose
estimate_parasitics -placement

# Enables of the register-file gates on the built tree. A read gate takes
# the exact read enable into a clock pin that is fed two levels above the
# leaves, so this path has less time than one between flip-flops.
set enables {}
foreach entry $::regfile_gates {
  lappend enables [get_pins "[lindex $entry 0]/ENA"]
}
report_checks -to $enables -path_delay max -format end -digits 1 -group_path_count 4
report_checks -to $enables -path_delay max -digits 1
