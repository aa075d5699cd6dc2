# ============================================================================
# post_cts.tcl   register files onto the tree, constraints, then repair
# ============================================================================

set block [ord::get_db_block]

# Each register file clock pin joins the nearest leaf of its own clock's
# register tree. Clock gates sit on the tree builder's macro tree, whose
# leaves are named after the root net alone.
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_regs [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend leaves [list $net $x $y]
    }
  }
}

foreach entry $::regfile_clock_pins {
  lassign $entry inst_name pin root_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    if {![string match "*_${root_name}_regs" [$net getName]]} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 932 "no leaf of $root_name for $inst_name/$pin"
  }
  $iterm connect $best
  utl::info FLW 933 [format "%s/%s on %s, %.1f um away" $inst_name $pin [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

source $::env(FLOW_SCRIPTS)/scan_restitch.tcl

# Port budgets count from the mean clock arrival at the registers, which is
# known only now. SDC_FILE is unset at this stage, so the path comes from
# the flow's own variable.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/credit_scheduler_flow.sdc

set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
