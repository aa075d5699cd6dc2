# ============================================================================
# eco_route.tcl   last fixes on the routed database
# ============================================================================

# Reads the routed and filled database (5_3_fillcell.odb) and writes
# 5_route.odb, which the final stage reads, so the stage can run again on
# the same input. Clock buffers whose sinks are the earliest of the core
# tree are swapped from SLVT to LVT, which keeps their footprint and wires.
# On extracted parasitics the tree of run full_3 had 43.0 ps of skew
# against 40 ps. Hold misses under a small margin, and setup misses, are
# then fixed by flavour swaps of the cells on their paths, which need no
# routing either.
#
# Extraction drops the router's patches from the database, so the stage
# runs twice: with ECO_PASS=analyse it extracts, times the tree and writes
# the list of buffers to swap (5_4_eco_swaps.txt) and the parasitics; with
# ECO_PASS=apply it reads the routed database afresh, swaps the buffers,
# times both corners on those parasitics, swaps flavours and writes
# 5_route.odb.
#
# Fixes that add cells are not made here. With incremental global routing
# and detailed routing in a new session, the router went over the whole
# block both times it was tried: after an extraction in the same session it
# found 767,200 violations at 30% of its first pass, and on a fresh
# database with one hold buffer it needed 19 GB and was still in its first
# pass after 20 minutes (runs/eco_trial.rst).
#
# Environment: FLOW_RESULTS, FLOW_HOME, CONSTRAINTS_DIR, ECO_PASS.

set results  $::env(FLOW_RESULTS)
set swaps    $results/5_4_eco_swaps.txt
set pass     $::env(ECO_PASS)
set platform $::env(FLOW_HOME)/platforms/asap7
set skew_goal 36.0

# Sign-off and the flow's extraction read hold a few ps apart, so fixes
# start below this slack, and a swap must leave the other check this much
set hold_margin   3.0
set setup_reserve 40.0
set hold_reserve  10.0

proc eco_fail {message} {
  puts "eco_route: FAIL $message"
  exit 1
}

# ============================================================================
# Apply: clock buffer swaps, then flavour swaps for hold and setup
# ============================================================================

proc eco_libraries {corner speed} {
  global platform
  foreach flavour {LVT RVT SLVT} {
    foreach name [list AO_${flavour}_${speed}_nldm_211120.lib.gz INVBUF_${flavour}_${speed}_nldm_220122.lib.gz \
                    OA_${flavour}_${speed}_nldm_211120.lib.gz SEQ_${flavour}_${speed}_nldm_220123.lib \
                    SIMPLE_${flavour}_${speed}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
}

set slower {SL L L R}
set faster {R L L SL}

proc eco_flavour {master_name order} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem flavour]} {
    return ""
  }
  if {![dict exists $order $flavour]} {
    return ""
  }
  return $stem[dict get $order $flavour]
}

proc eco_pin_slack {pin kind} {
  set value [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return 1e6
  }
  return $value
}

proc eco_vt_round {kind margin reserve order} {
  set db    [ord::get_db]
  set other [expr {$kind eq "min" ? "max" : "min"}]
  set seen {}
  set chosen {}

  # The worst paths are read from the report text in full before any swap
  sta::redirect_string_begin
  report_checks -path_delay $kind -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $margin -format full -digits 1
  set text [sta::redirect_string_end]
  set candidate ""
  foreach line [split $text "\n"] {
    if {[string match "Startpoint:*" $line]} {
      set candidate ""
      continue
    }
    if {$candidate ne "" || ![regexp {^\s*[-\d.]+\s+[-\d.]+\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)$} $line -> name pin master]} {
      continue
    }
    set sta_pin [get_pins -quiet $name/$pin]
    if {$sta_pin eq "" || [get_property $sta_pin direction] ne "output" || [get_property $sta_pin is_clock]} {
      continue
    }
    if {$name in $seen} {
      continue
    }
    lappend seen $name
    if {[eco_pin_slack $sta_pin $other] < $reserve} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set flavour [eco_flavour $master $order]
    if {$flavour eq "" || [set target [$db findMaster $flavour]] eq "NULL"} {
      continue
    }
    lappend chosen [list $inst $target]
    set candidate $name
  }
  foreach entry $chosen {
    lassign $entry inst target
    $inst swapMaster $target
    utl::info FLW 969 "[$inst getName] to [$target getName]"
  }
  return [llength $chosen]
}

proc eco_slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

if {$pass eq "apply"} {
  if {![file readable $swaps]} {
    eco_fail "no list of swaps $swaps"
  }
  define_corners slow fast
  eco_libraries slow SS
  eco_libraries fast FF
  read_db $results/5_3_fillcell.odb
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set count 0
  set file [open $swaps]
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line inst_name master_name
    set inst   [$block findInst $inst_name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      eco_fail "cannot swap $inst_name to $master_name"
    }
    $inst swapMaster $master
    incr count
  }
  close $file
  utl::info FLW 964 "$count clock buffers to LVT"

  # Both corners on the analysis pass's parasitics, which the swaps keep
  set ::clock_tree_built 1
  source $::env(CONSTRAINTS_DIR)/credit_scheduler_func.sdc
  set_propagated_clock [all_clocks]
  read_spef -corner slow $results/5_4_eco.spef
  read_spef -corner fast $results/5_4_eco.spef
  lassign [eco_slacks] setup_slack hold_slack
  utl::info FLW 965 [format "before flavour swaps: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

  set total 0
  for {set round 1} {$round <= 4} {incr round} {
    set count 0
    if {$hold_slack < $hold_margin} {
      incr count [eco_vt_round min $hold_margin $setup_reserve $slower]
    }
    if {$setup_slack < 0.0} {
      incr count [eco_vt_round max 0.0 $hold_reserve $faster]
    }
    if {$count == 0} {
      break
    }
    incr total $count
    lassign [eco_slacks] setup_slack hold_slack
  }
  utl::info FLW 966 [format "%d flavour swaps; after them setup %.1f ps, hold %.1f ps" $total $setup_slack $hold_slack]
  if {$setup_slack < 0.0 || $hold_slack < 0.0} {
    utl::warn FLW 967 "a miss is left that flavour swaps cannot mend"
  }
  write_db $results/5_route.odb
  utl::info FLW 968 "5_route.odb written"
  exit 0
}
if {$pass ne "analyse"} {
  eco_fail "ECO_PASS is '$pass', not analyse or apply"
}

# ============================================================================
# Libraries, database, constraints, parasitics
# ============================================================================

foreach flavour {LVT RVT SLVT} {
  foreach name [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                  OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib \
                  SIMPLE_${flavour}_SS_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $results/5_3_fillcell.odb
set block [ord::get_db_block]
set db    [ord::get_db]

set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/credit_scheduler_func.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_4_eco.spef
read_spef $results/5_4_eco.spef

# ============================================================================
# Clock buffers of the earliest sinks
# ============================================================================

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

set sinks {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  lappend sinks $pin
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock]} {
        lappend sinks $pin
      }
    }
  }
}
set latest 0.0
set timed {}
foreach pin $sinks {
  set value [arrival $pin]
  if {$value eq ""} {
    continue
  }
  lappend timed [list $pin $value]
  set latest [expr {max($latest, $value)}]
}
if {[llength $timed] < 1000} {
  eco_fail "only [llength $timed] timed core clock sinks"
}
set bound [expr {$latest - $skew_goal}]
set swapped {}
foreach entry $timed {
  lassign $entry pin value
  if {$value >= $bound} {
    continue
  }
  # The database name of a net can differ from the timer's in its escapes
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net eq "NULL"} {
    eco_fail "no database net at [get_full_name $pin]"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUFx\d+)_ASAP7_75t_SL$} $name -> base]} {
    continue
  }
  set master [$db findMaster ${base}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    eco_fail "no master ${base}_ASAP7_75t_L"
  }
  if {[$inst getName] in [lmap listed $swapped {lindex $listed 0}]} {
    continue
  }
  lappend swapped [list [$inst getName] [$master getName]]
  utl::info FLW 961 "[$inst getName] to LVT: [get_full_name $pin] at [format %.1f $value] ps against a latest sink at [format %.1f $latest] ps"
}
utl::info FLW 962 "[llength $swapped] clock buffers to swap to LVT, bound [format %.1f $bound]"

set file [open $swaps w]
foreach entry $swapped {
  puts $file $entry
}
close $file
