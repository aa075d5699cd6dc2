# ============================================================================
# regfile_clock.tcl   register-file clock arrivals by gate choice
# ============================================================================

# Each register-file clock pin is held to its release 1.0 arrival at the
# slow corner, from no later to 5 ps earlier, because the worst hold at the
# fast corner ends at a register-file input and the tree's skew is close to
# its limit. Arrivals are the slow corner's on the placement estimate,
# which differed from sign-off's extraction on these pins by
# REGFILE_CLOCK_OFFSET ps in release 1.0.
set block [ord::get_db_block]

proc regfile_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::error FLW 960 "no timing pin $name"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    utl::error FLW 961 "$name has no clock arrival"
  }
  return $arrival
}

proc regfile_measure {} {
  set block [ord::get_db_block]
  set measured {}
  foreach entry $::regfile_gates {
    lassign $entry gate_name inst_name pin
    dict set measured $gate_name [list [regfile_arrival [[$block findInst $inst_name] findITerm $pin]]]
  }
  return $measured
}

# ============================================================================
# Targets
# ============================================================================

set ::regfile_keys {}
foreach entry $::regfile_gates {
  lassign $entry gate_name inst_name pin
  dict set ::regfile_keys $gate_name [string map {\\ {}} "$inst_name/$pin"]
}

set targets {}
if {[info exists ::env(REGFILE_CLOCK_TARGETS)] && $::env(REGFILE_CLOCK_TARGETS) ne ""} {
  set table [open $::env(REGFILE_CLOCK_TARGETS)]
  foreach line [split [read $table] \n] {
    if {$line eq "" || [string match #* $line] || [string match pin,* $line]} {
      continue
    }
    lassign [split $line ,] name slow
    if {![string is double -strict $slow]} {
      utl::error FLW 962 "unparsed line in $::env(REGFILE_CLOCK_TARGETS): $line"
    }
    dict set targets [string map {\\ {}} $name] [expr {$slow - $::env(REGFILE_CLOCK_OFFSET)}]
  }
  close $table
  if {[dict size $targets] != [llength $::regfile_gates]} {
    utl::error FLW 963 "[dict size $targets] targets for [llength $::regfile_gates] register-file pins"
  }
}

# ============================================================================
# Strength and flavour
# ============================================================================

# The gates of the DC family share one footprint and pin geometry in every
# strength and flavour, so a gate can take any of them where it stands,
# before routing or after. Each choice is tried on all gates at once, and
# each gate takes the one whose pin falls least outside the window, then
# lies nearest the aim.
proc regfile_score {arrival target} {
  set difference [expr {$arrival - $target}]
  set miss [expr {$difference > 0.0 ? $difference : max(0.0, -5.0 - $difference)}]
  return [list $miss [expr {abs($difference + $::env(REGFILE_CLOCK_AIM))}]]
}

set choices {}
foreach strength $::env(REGFILE_GATE_STRENGTHS) {
  foreach flavour {SL L R} {
    set master [[ord::get_db] findMaster ICG${strength}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      utl::error FLW 967 "no master ICG${strength}_ASAP7_75t_$flavour"
    }
    lappend choices $master
  }
}

if {[dict size $targets] > 0} {
  set best {}
  foreach master $choices {
    foreach entry $::regfile_gates {
      [$block findInst [lindex $entry 0]] swapMaster $master
    }
    estimate_parasitics -placement
    dict for {gate_name figures} [regfile_measure] {
      set arrival [lindex $figures 0]
      set score [regfile_score $arrival [dict get $targets [dict get $::regfile_keys $gate_name]]]
      if {![dict exists $best $gate_name]} {
        dict set best $gate_name [list $score $master $arrival]
        continue
      }
      lassign [lindex [dict get $best $gate_name] 0] best_miss best_distance
      lassign $score miss distance
      if {$miss < $best_miss || ($miss == $best_miss && $distance < $best_distance)} {
        dict set best $gate_name [list $score $master $arrival]
      }
    }
  }
  set outside 0
  dict for {gate_name choice} $best {
    [$block findInst $gate_name] swapMaster [lindex $choice 1]
    if {[lindex $choice 0 0] > 0.0} {
      incr outside
    }
  }
  utl::info FLW 966 "$outside register-file pins outside their window in every choice"
}

# ============================================================================
# Report
# ============================================================================

estimate_parasitics -placement
set measured [regfile_measure]
set report [open $::env(REPORTS_DIR)/regfile_clock.csv w]
puts $report "pin,gate,cell,arrival_ps,target_ps"
foreach entry $::regfile_gates {
  lassign $entry gate_name inst_name pin
  set key [string map {\\ {}} "$inst_name/$pin"]
  lassign [dict get $measured $gate_name] arrival delay
  set target [expr {[dict exists $targets $key] ? [dict get $targets $key] : ""}]
  set cell [[[$block findInst $gate_name] getMaster] getName]
  puts $report [format "%s,%s,%s,%.1f,%s" $key $gate_name $cell $arrival $target]
  utl::info FLW 965 [format "%s at %.1f ps, %s%s" $key $arrival $cell \
    [expr {$target eq "" ? "" : [format ", target %.1f ps" $target]}]]
}
close $report
