# ============================================================================
# views_sdc_unknown_port.sdc   delivered SDC naming a port the block lacks
# ============================================================================

create_clock -name core_clk -period 1250 [get_ports core_clk]
set_propagated_clock [all_clocks]

set_input_delay -clock core_clk -max 899.06 [get_ports request_valid]
