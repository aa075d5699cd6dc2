# ============================================================================
# layer_rc.tcl   resistance of the M8 and M9 mesh
# ============================================================================

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis of the final report. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
