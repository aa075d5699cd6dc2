# ============================================================================
# eco_port_priority_timing.tcl   timing of the port priority ECO
# ============================================================================

proc eco_fail {message} {
  puts "eco_port_priority: FAIL $message"
  exit 1
}

foreach name {ECO_DB ECO_SPEF ECO_SDC ECO_CELLS} {
  if {![info exists ::env($name)]} {
    eco_fail "$name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7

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

define_corners slow fast
eco_libraries slow SS
eco_libraries fast FF
read_db $::env(ECO_DB)
set block [ord::get_db_block]
source $platform/setRC.tcl

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# New and changed nets are estimated from placement, every other net keeps
# the start database's extracted parasitics
estimate_parasitics -placement
if {$::env(ECO_SPEF) ne ""} {
  read_spef -corner slow $::env(ECO_SPEF)
  read_spef -corner fast $::env(ECO_SPEF)
}

# ============================================================================
# Slack
# ============================================================================

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "corner %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# Worst paths through the new cells
set names {}
set file [open $::env(ECO_CELLS)]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "added"} {
    lappend names [lindex $line 2]
  }
}
close $file
set outputs [get_pins -of_objects [get_cells $names] -filter "direction == output"]
foreach corner {slow fast} {
  puts "== $corner setup through new cells"
  report_checks -corner $corner -path_delay max -through $outputs -format end -group_path_count 8
  puts "== $corner hold through new cells"
  report_checks -corner $corner -path_delay min -through $outputs -format end -group_path_count 8
}
report_checks -corner slow -path_delay max -group_path_count 1 -fields {slew cap fanout}
report_checks -corner fast -path_delay min -group_path_count 1
puts "slew violations: [sta::max_slew_violation_count]"
puts "capacitance violations: [sta::max_capacitance_violation_count]"
