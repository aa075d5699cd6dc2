# ============================================================================
# write_views_layout.tcl   LEF abstract and parasitics of a revision
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set name     $::env(VIEWS_NAME)
set out      $::env(VIEWS_OUT)

read_db $::env(VIEWS_RESULTS)/6_final.odb

# ============================================================================
# Abstract
# ============================================================================

write_abstract_lef -bloat_occupied_layers $out/$name.lef.raw

# ============================================================================
# Extraction
# ============================================================================

# The same rules and mesh resistances as the flow's final stage, whose
# SPEF equals sign-off's. The kit has one rule set for every corner. No
# Liberty is read here, so the units of set_layer_rc are set by hand.
set_cmd_units -time ps -capacitance fF -resistance kOhm -distance um
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$name.spef.raw
