# ============================================================================
# write_views_readback.tcl   abstract and timing model read back
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set name     $::env(VIEWS_NAME)
set out      $::env(VIEWS_OUT)
set model    $::env(VIEWS_MODEL)
set cell     $::env(VIEWS_CELL)

# ============================================================================
# Abstract
# ============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $out/$name.lef

set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  error "$name.lef holds no macro $cell"
}
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
puts [format "readback lef %.3f %.3f %d" [expr {[$master getWidth] / $micron}] \
        [expr {[$master getHeight] / $micron}] [llength [$master getMTerms]]]

# ============================================================================
# Timing model in a chip netlist
# ============================================================================

read_liberty $out/$model.lib
read_verilog $::env(VIEWS_TOP)
link_design views_top

# The chip's clock tree is not known, so the pins are timed from the
# block's clock pins. Both come from the tester in shift mode.
if {$::env(VIEWS_MODE) eq "shift"} {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
  create_clock -name ref_clk  -period 10000 [get_ports ref_clk]
} else {
  create_clock -name core_clk -period 1250 [get_ports core_clk]
  create_clock -name ref_clk  -period 6400 [get_ports ref_clk]
}
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group core_clk -group ref_clk

set_input_delay  0 -clock core_clk [all_inputs -no_clocks]
set_output_delay 0 -clock core_clk [all_outputs]
set_load 5 [all_outputs]

report_checks -path_delay max -group_path_count 3
report_checks -path_delay min -group_path_count 3

with_output_to_variable report {
  report_checks -to [all_outputs] -path_delay max
}
puts $report
if {![regexp {(-?[0-9.]+)\s+data arrival time} $report -> arrival]} {
  error "no path from $model to an output"
}
puts [format "readback clock_to_output %.2f" $arrival]
