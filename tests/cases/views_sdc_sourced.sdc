# ============================================================================
# views_sdc_sourced.sdc   delivered SDC that still needs the sign-off helper
# ============================================================================

source /opt/signoff/sdc.tcl

create_clock -name core_clk -period 1250 [get_ports core_clk]
set_propagated_clock [all_clocks]

set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 650 [get_ports req_valid]
