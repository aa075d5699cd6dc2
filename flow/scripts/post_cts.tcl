# ============================================================================
# post_cts.tcl   register files onto the tree, then repair
# ============================================================================

set block [ord::get_db_block]

# Each register file gets its own clock buffer, which drives the file's
# two clock gates beside its clock pins. Hung on a leaf directly, the
# register files were the latest sinks of the tree (373 ps against a mean
# of 313 ps in the first full run). Hung there without the buffer, each
# gate put its 5.9 fF clock pin at the far end of the tap net's branch into
# the channel between two register files, where the routed branch ran
# 37 ps against 19 ps on the estimate in run full_6. With the buffer
# beside the macro and fed three levels above the nearest leaf (run
# full_7), the tree net's routed branch to banks 6 and 7 ran 18 to 23 ps
# against 8 ps on the estimate: the router's Steiner tree took the branch
# round the macro that stands between the driver and the channel, by way
# of the net's other sinks, which the estimate does not see. So the
# buffer now stands beside the driver of the tree net it hangs on, one
# short branch on that net, and drives its own net to the gates, a net of
# three pins that routes by the shortest way round the macros. It hangs
# REGFILE_BUFFER_LEVEL levels above the nearest leaf, where the fastest
# buffer and gate come about 20 to 40 ps early, so that the buffer's
# flavour and the gates' strength and flavour (regfile_clock.tcl, and
# again on extracted wires in the routing ECO stage) have room both ways.
# Where the gates stand further than REGFILE_BUFFER_REACH from that driver,
# the buffer stands on the way to them, that far from the gates: in run
# drop_9 the buffers of banks 0 and 5 drove 61 to 78 um of wire, which
# takes about as long at FF as at SS while the cells' delay shrinks, so
# those pins came late at FF (up to 5.7 ps) or, tuned to meet FF, more
# than 5 ps early at SS.
source $::env(FLOW_SCRIPTS)/clock_channels.tcl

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

# The same buffer as the tree's, from the builder's buffer list
if {![regexp -- {-buf_list\s+(\S+)} $::env(CTS_ARGS) -> buffer_name]} {
  utl::error FLW 933 "CTS_ARGS names no -buf_list"
}
set buffer_master [[ord::get_db] findMaster $buffer_name]
if {$buffer_master eq "NULL"} {
  utl::error FLW 934 "no master $buffer_name"
}
set micron [expr {double([$block getDbUnitsPerMicron])}]
set regfiles [dict create]
foreach entry $::regfile_gates {
  lassign $entry gate_name inst_name pin root_name
  dict lappend regfiles $inst_name [list $gate_name $pin $root_name]
}

dict for {inst_name gates} $regfiles {
  set inst [$block findInst $inst_name]
  set root_name [lindex $gates 0 2]
  set pin_x 0.0
  set pin_y 0.0
  foreach entry $gates {
    lassign [[$inst findITerm [lindex $entry 1]] getAvgXY] found x y
    set pin_x [expr {$pin_x + $x / [llength $gates]}]
    set pin_y [expr {$pin_y + $y / [llength $gates]}]
  }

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

  # REGFILE_BUFFER_LEVEL levels up, because the buffer and the gate
  # behind it take longer than a leaf buffer does
  set parent [[$best findITerm A] getNet]
  for {set level 1} {$level < $::env(REGFILE_BUFFER_LEVEL)} {incr level} {
    set driver [$parent getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
      utl::error FLW 938 "[$parent getName] is $level levels above a leaf and has no tree buffer ahead of it"
    }
    set parent [[[$driver getInst] findITerm A] getNet]
  }

  # The gates beside the macro edge that holds the clock pins, outside its
  # halo; the buffer beside the tree net's driver
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - round(2.5 * $micron)}]
  } else {
    set x [expr {[$box xMax] + round(1.5 * $micron)}]
  }
  set feeder [$parent getFirstOutput]
  if {$feeder eq "NULL"} {
    utl::error FLW 937 "[$parent getName] has no driver"
  }
  lassign [[$feeder getInst] getLocation] feeder_x feeder_y
  # Beside the feeder, or on the way to the gates where they are further
  # than REGFILE_BUFFER_REACH from it
  set reach [expr {$::env(REGFILE_BUFFER_REACH) * $micron}]
  set span  [expr {abs($feeder_x - $x) + abs($feeder_y - $pin_y)}]
  if {$reach > 0 && $span > $reach} {
    set along    [expr {1.0 - $reach / $span}]
    set buffer_x [expr {round($feeder_x + $along * ($x - $feeder_x))}]
    set buffer_y [expr {round($feeder_y + $along * ($pin_y - $feeder_y))}]
  } else {
    set buffer_x [expr {$feeder_x + round(2.0 * $micron)}]
    set buffer_y $feeder_y
  }
  regsub -all {[^A-Za-z0-9]+} $inst_name _ name
  set buffer [odb::dbInst_create $block $buffer_master "regfile_clock_buffer_$name"]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block "regfile_clock_$name"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach entry $gates {
    set gate [$block findInst [lindex $entry 0]]
    $gate setLocation [expr {round($x)}] [expr {round($pin_y)}]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $net
  }
  utl::info FLW 933 [format "%s clocked through its buffer from %s, %d levels above a leaf %.1f um away, %.1f um from its pins, buffer %.1f um from its gates" \
    $inst_name [$parent getName] $::env(REGFILE_BUFFER_LEVEL) [expr {$best_distance / $micron}] \
    [expr {(abs($feeder_x - $pin_x) + abs($feeder_y - $pin_y)) / $micron}] \
    [expr {(abs($buffer_x - $x) + abs($buffer_y - $pin_y)) / $micron}]]
}
global_connect

source $::env(FLOW_SCRIPTS)/clock_sinks.tcl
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
# the exact read enable into a clock pin that its buffer feeds from four
# levels above the leaves, so this path has less time than one between
# flip-flops.
set enables {}
foreach entry $::regfile_gates {
  lappend enables [get_pins "[lindex $entry 0]/ENA"]
}
report_checks -to $enables -path_delay max -format end -digits 1 -group_path_count 4
report_checks -to $enables -path_delay max -digits 1
