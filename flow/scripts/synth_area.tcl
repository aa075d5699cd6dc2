# ============================================================================
# synth_area.tcl   synthesis with area recovery in the port pacers
# ============================================================================

# The flow's synthesis script, with one change: ahead of its technology
# mapping, the 16 port pacers are mapped for area within the clock period
# (abc_area_recovery.script), and the flow's delay script then maps the
# rest. In trials the pacers shrank from 58 to 37 um2 each and their slowest
# logic path grew from 659 to 787 ps. Area mapping of the banks and the
# ingest saved another 380 um2 but cost the banks' register file paths
# about 200 ps (run drop_trial_2), so they keep the delay script.
yosys -import

set area_modules {port_pacer*}

rename abc flow_abc

proc abc {args} {
  set script_index [lsearch -exact $args -script]
  if {$script_index < 0} {
    error "synth_area: the flow's abc call has no -script"
  }
  set area_args [lreplace $args [expr {$script_index + 1}] [expr {$script_index + 1}] \
                   $::env(FLOW_SCRIPTS)/abc_area_recovery.script]
  select -assert-any {*}$::area_modules
  flow_abc {*}$area_args {*}$::area_modules
  flow_abc {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
