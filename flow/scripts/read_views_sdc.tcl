# ============================================================================
# read_views_sdc.tcl   delivered SDC read on the final netlist
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(VIEWS_CORNER)

source $::env(FLOW_SCRIPTS)/read_views_libraries.tcl

# Every message from here on is the netlist's or the SDC's
puts "readback sdc start"
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_CELL)

# No sign-off helper is loaded, and a source of any file stops the read,
# since the chip receives only the delivered files
rename source views_source
proc source {args} {
  error "sources [lindex $args end], which is not delivered"
}

read_sdc $::env(VIEWS_SDC)

foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "clock [get_name $clock] is not propagated"
  }
}
puts [format "readback sdc clocks %d" [llength [all_clocks]]]
