# ============================================================================
# regfile_clock.tcl   register-file clock arrivals by buffer and gate choice
# ============================================================================

# Each register-file clock pin is held to its release 1.0 arrival at the
# slow corner, from no later to 5 ps earlier, because the worst hold at the
# fast corner ends at a register-file input and the tree's skew is close to
# its limit. Arrivals are the slow corner's on the placement estimate,
# which differed from sign-off's extraction on these pins by
# REGFILE_CLOCK_OFFSET ps in release 1.0. Each register file's clock
# buffer takes one of the three flavours of its strength, and each of its
# gates one of the strengths and flavours of the DC family: the choices
# share their footprints, so the routing ECO stage chooses again on
# extracted wires, at both corners (eco_regfile.tcl, which this stage
# shares). Every choice is tried on all register files at once.

proc eco_fail {message} {
  utl::error FLW 960 $message
}
source $::env(FLOW_SCRIPTS)/eco_regfile.tcl

set block     [ord::get_db_block]
set strengths $::env(REGFILE_GATE_STRENGTHS)
if {![info exists ::env(REGFILE_CLOCK_TARGETS)] || $::env(REGFILE_CLOCK_TARGETS) eq ""} {
  utl::error FLW 962 "REGFILE_CLOCK_TARGETS is not set"
}

estimate_parasitics -placement
set rows [eco_regfile_table $strengths {estimate_parasitics -placement}]
set slow_table {}
foreach row $rows {
  lassign $row key buffer gate value
  dict set slow_table "$key $buffer $gate" $value
}
set swaps [eco_regfile_choose $slow_table "" $::env(REGFILE_CLOCK_TARGETS) $::env(REGFILE_CLOCK_AIM) \
             $strengths $::env(REGFILE_CLOCK_OFFSET)]
foreach entry $swaps {
  lassign $entry inst_name master_name
  [$block findInst $inst_name] swapMaster [[ord::get_db] findMaster $master_name]
}

# ============================================================================
# Report
# ============================================================================

estimate_parasitics -placement
set targets [eco_regfile_targets $::env(REGFILE_CLOCK_TARGETS) $::env(REGFILE_CLOCK_OFFSET)]
set report [open $::env(REPORTS_DIR)/regfile_clock.csv w]
puts $report "pin,buffer,gate,arrival_ps,target_ps"
foreach file [eco_regfile_files] {
  set buffer [[[lindex $file 3] getMaster] getName]
  foreach pair [lrange $file 1 2] {
    lassign $pair key gate timing_name
    set arrival [get_property [get_pins $timing_name] arrival_max_rise]
    set target [lindex [dict get $targets $key] 0]
    puts $report [format "%s,%s,%s,%.1f,%.1f" $key $buffer [[$gate getMaster] getName] $arrival $target]
    utl::info FLW 965 [format "%s at %.1f ps, target %.1f ps, %s and %s" $key $arrival $target \
      $buffer [[$gate getMaster] getName]]
  }
}
close $report
