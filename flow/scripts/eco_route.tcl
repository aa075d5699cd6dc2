# ============================================================================
# eco_route.tcl   last fixes on the routed database
# ============================================================================

# Reads the routed and filled database (5_3_fillcell.odb) and writes
# 5_route.odb, which the final stage reads, so the stage can run again on
# the same input. Clock buffers whose sinks are the earliest of the core
# tree are swapped from SLVT to LVT, which keeps their footprint and wires.
# On extracted parasitics the tree of run full_3 had 43.0 ps of skew
# against 40 ps.
#
# Extraction drops the router's patches from the database, so the stage
# runs twice: with ECO_PASS=analyse it extracts, times the tree and writes
# the list of buffers to swap (5_4_eco_swaps.txt); with ECO_PASS=apply it
# reads the routed database afresh, swaps them and writes 5_route.odb.
#
# A buffer on the bare scan input of the reference chain was tried here as
# well, with incremental global and detailed routing. The router then found
# 767,200 violations at 30% of its first pass over the whole block, and was
# stopped; that buffer belongs in the scan stitching before placement.
#
# Environment: FLOW_RESULTS, FLOW_HOME, CONSTRAINTS_DIR, ECO_PASS.

set results  $::env(FLOW_RESULTS)
set swaps    $results/5_4_eco_swaps.txt
set pass     $::env(ECO_PASS)
set platform $::env(FLOW_HOME)/platforms/asap7
set skew_goal 36.0

proc eco_fail {message} {
  puts "eco_route: FAIL $message"
  exit 1
}

# ============================================================================
# Apply: swap the listed buffers on a fresh copy of the routed database
# ============================================================================

if {$pass eq "apply"} {
  if {![file readable $swaps]} {
    eco_fail "no list of swaps $swaps"
  }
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
  write_db $results/5_route.odb
  utl::info FLW 964 "5_route.odb written: $count clock buffers to LVT"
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
  set net    [$block findNet [get_full_name [get_nets -of_objects $pin]]]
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
