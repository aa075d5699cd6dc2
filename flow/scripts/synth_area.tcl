# ============================================================================
# synth_area.tcl   synthesis with area mapping off the matcher loop
# ============================================================================

# The flow's synthesis script, with one change: ahead of its technology
# mapping, the banks, pacers, ingest and configuration registers are mapped
# by an area script (abc_area_recovery.script), since none of them lies on
# the matcher's phase paths. The flow's delay script then maps the rest.
# The grant packer keeps the delay script, because the area script made it
# 4% larger.
yosys -import

set area_modules {bank_pipeline* update_queue* bank_memory* port_pacer* message_ingest* config_registers*
                  tick_receiver* reference_ticker*}

rename abc flow_abc

proc abc {args} {
  set script_index [lsearch -exact $args -script]
  if {$script_index < 0} {
    error "synth_area: the flow's abc call has no -script"
  }
  set area_args [lreplace $args [expr {$script_index + 1}] [expr {$script_index + 1}] \
                   $::env(FLOW_SCRIPTS)/abc_area_recovery.script]
  select -assert-any {*}$::area_modules
  log "synth_area: area mapping of [llength [split [string trim [tee -q -s result.string select -list-mod {*}$::area_modules]] \n]] modules"
  flow_abc {*}$area_args {*}$::area_modules
  flow_abc {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
