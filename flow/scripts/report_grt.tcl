# ============================================================================
# report_grt.tcl   timing and congestion after global routing
# ============================================================================

# A trial's judgement ahead of detailed routing: setup at the slow corner
# and hold at the fast one, both on global-route parasitics, with the
# functional constraints and the built tree.
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach {corner speed} {slow SS fast FF} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${speed}_*.lib*] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
}
read_db $::env(FLOW_RESULTS)/5_1_grt.odb
set ::clock_tree_built 1
source constraints/credit_scheduler_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -global_routing

puts "\n== Setup and hold, worst of both corners"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

set matcher_worst 1e9
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 200] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  if {[regexp {^u_matcher/} $end] && [regexp {^(u_matcher|u_eligibility_matrix)/} $start]} {
    set matcher_worst [expr {min($matcher_worst, [get_property $path_end slack])}]
  }
}
if {$matcher_worst < 1e9} {
  puts [format "Matcher phases (to u_matcher from u_matcher or u_eligibility_matrix): %.1f ps" $matcher_worst]
} else {
  puts "Matcher phases: no path under 200 ps of slack"
}

puts "\n== Worst setup path, slow corner"
report_checks -path_delay max -corner slow -format end -group_path_count 10
puts "\n== Worst hold path, fast corner"
report_checks -path_delay min -corner fast -format end -group_path_count 10

# Cells of the routed netlist, taps aside
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]
set free   [expr {[$core dx] * [$core dy] / $micron / $micron}]
set cells 0
set area  0.0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size   [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set free [expr {$free - $size}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    set area [expr {$area + $size}]
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts "\n== Cells after global routing"
puts [format "Cells %d (taps and macros aside), SLVT %.1f%%, utilization outside the macros %.1f%%" \
  $cells [expr {100.0 * $slvt / $cells}] [expr {100.0 * $area / $free}]]
