# ============================================================================
# post_cts.tcl   register files onto the tree, constraints, then repair
# ============================================================================

set block [ord::get_db_block]

# Each register file gets its own clock buffer beside its clock pins, fed
# from the parent net of the nearest register-tree leaf, so that it is
# clocked at a leaf's time. Hung on a leaf directly, they made their leaves
# the latest of the tree (373 ps against a mean of 313 ps in the first full
# run). Clock gates sit on the tree builder's macro
# tree, whose leaves are named after the root net alone.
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
foreach entry $::regfile_clock_pins {
  lassign $entry inst_name pin root_name
  dict lappend regfiles $inst_name [list $pin $root_name]
}

dict for {inst_name pins} $regfiles {
  set inst [$block findInst $inst_name]
  set root_name [lindex $pins 0 1]
  set pin_x 0.0
  set pin_y 0.0
  foreach entry $pins {
    lassign [[$inst findITerm [lindex $entry 0]] getAvgXY] found x y
    set pin_x [expr {$pin_x + $x / [llength $pins]}]
    set pin_y [expr {$pin_y + $y / [llength $pins]}]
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
  # Two levels up, because the buffer drives the register files' large clock
  # pins about 20 ps slower than a leaf drives its flip-flops
  set parent [[$best findITerm A] getNet]
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
      set parent [[[$iterm getInst] findITerm A] getNet]
    }
  }

  # Beside the macro edge that holds the clock pins, outside its halo
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - round(2.5 * $micron)}]
  } else {
    set x [expr {[$box xMax] + round(1.5 * $micron)}]
  }
  regsub -all {[^A-Za-z0-9]+} $inst_name _ name
  set buffer [odb::dbInst_create $block $buffer_master "regfile_clock_buffer_$name"]
  $buffer setLocation [expr {round($x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block "regfile_clock_$name"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach entry $pins {
    [$inst findITerm [lindex $entry 0]] connect $net
  }
  utl::info FLW 933 [format "%s clocked from %s, parent of a leaf %.1f um away" \
    $inst_name [$parent getName] [expr {$best_distance / $micron}]]
}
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
check_placement -verbose
estimate_parasitics -placement
