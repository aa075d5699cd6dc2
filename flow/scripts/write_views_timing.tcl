# ============================================================================
# write_views_timing.tcl   Liberty timing model at one corner
# ============================================================================

# One corner a session. With several corners loaded, the fast model gets
# the slow corner's clock-to-output, which hides hold misses at the top.
set platform $::env(FLOW_HOME)/platforms/asap7
set name     $::env(VIEWS_NAME)
set out      $::env(VIEWS_OUT)
set corner   $::env(VIEWS_CORNER)
set model    $::env(VIEWS_MODEL)

# ============================================================================
# Libraries, layout and parasitics
# ============================================================================

source $::env(FLOW_SCRIPTS)/read_views_corner.tcl

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "clock [get_name $clock] is not propagated"
  }
}

# ============================================================================
# Model
# ============================================================================

# The cell keeps the block's own name whatever the revision's or mode's
# file name, so that a chip netlist links to either model
write_timing_model -library_name $model -cell_name [$block getName] $out/$model.lib.raw
