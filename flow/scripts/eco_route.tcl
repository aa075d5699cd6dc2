# ============================================================================
# eco_route.tcl   last fixes on the routed database
# ============================================================================

# Reads the routed and filled database (5_3_fillcell.odb) and writes
# 5_route.odb, which the final stage reads, so the stage can run again on
# the same input. Two fixes, each from the first whole sign-off run on run
# full_3:
# - Every scan input port gets a buffer of its own. The flow buffers the
#   functional ports at floorplan, and the scan ports come later; the
#   reference chain's input reached its first flip-flop bare, which
#   sign-off's electrical check refuses, and missed hold at FF by 0.06 ps.
# - Clock buffers whose sinks are the earliest of the core tree are swapped
#   from SLVT to LVT, which keeps their footprint and wires. On extracted
#   parasitics the tree of run full_3 had 43.0 ps of skew against 40 ps.
#
# Environment: FLOW_RESULTS, FLOW_HOME, CONSTRAINTS_DIR, FLOW_SCRIPTS.

set results  $::env(FLOW_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set skew_goal 36.0

proc eco_fail {message} {
  puts "eco_route: FAIL $message"
  exit 1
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
  $inst swapMaster $master
  lappend swapped [$inst getName]
  utl::info FLW 961 "[$inst getName] to LVT: [get_full_name $pin] at [format %.1f $value] ps against a latest sink at [format %.1f $latest] ps"
}
utl::info FLW 962 "[llength $swapped] clock buffers swapped to LVT, bound [format %.1f $bound]"

# ============================================================================
# Scan input buffers
# ============================================================================

set buffer_cell [get_lib_cells BUFx2_ASAP7_75t_L]
set added {}
foreach port [get_ports scan_in*] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net   [$bterm getNet]
  set bare  0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set micron [$block getDbUnitsPerMicron]
  set name "scan_in_buffer_[llength $added]"
  insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name $name -net_name "${name}_out"
  # The resizer may append a number to the names that it is given
  set found ""
  foreach inst [$block getInsts] {
    if {[string match "${name}*" [$inst getName]]} {
      set found [$inst getName]
    }
  }
  if {$found eq ""} {
    eco_fail "no buffer named $name after insert_buffer on [get_full_name $port]"
  }
  lappend added $found
  utl::info FLW 963 "[get_full_name $port] buffered by $found"
}

# ============================================================================
# Legalize and route what changed
# ============================================================================

if {[llength $added] > 0} {
  remove_fillers
  # Only the new buffers move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach name $added {
    [$block findInst $name] setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  source $::env(FLOW_SCRIPTS)/pre_grt.tcl
  global_route -start_incremental
  foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -verbose 1 \
    -output_drc $results/5_4_eco_drc.rpt
  filler_placement [concat {*}[lmap flavour {L R SL} {
    list FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour DECAPx1_ASAP7_75t_$flavour \
      DECAPx2_ASAP7_75t_$flavour DECAPx4_ASAP7_75t_$flavour DECAPx6_ASAP7_75t_$flavour \
      DECAPx10_ASAP7_75t_$flavour}]]
  global_connect
}

write_db $results/5_route.odb
utl::info FLW 964 "5_route.odb written: [llength $swapped] buffers to LVT, [llength $added] scan input buffers"
