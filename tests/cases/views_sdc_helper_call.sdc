# ============================================================================
# views_sdc_helper_call.sdc   delivered SDC calling a sign-off helper procedure
# ============================================================================

create_clock -name core_clk -period 1250 [get_ports core_clk]
set_propagated_clock [all_clocks]

set_input_delay -clock core_clk -max [expr {650 + [mean_clock_arrival core_clk]}] [get_ports req_valid]
