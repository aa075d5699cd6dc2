# ============================================================================
# credit_scheduler_shift.sdc   scan shift mode constraints
# ============================================================================

# Times in ps, capacitances in fF

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

# Both clocks come from the tester in shift mode
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ref_clk  -period 10000 [get_ports ref_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Scan flip-flops shift and clock gates pass the clock
set_case_analysis 1 [get_ports scan_en]
# Reset pins reach the flip-flops directly past the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Board drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file has a typical view only, so it takes 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ============================================================================
# Core clock ports
# ============================================================================

# Every port is given 40% of the tester period on the outside
set outside [at_mean_arrival core_clk]

set core_inputs  [get_ports {req_valid req_data[*] grant_ready arr_valid arr_data[*] pause[*]}]
set core_outputs [get_ports {req_ready grant_valid grant_data[*] arr_ready}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$outside -max 4000 $core_inputs
set_input_delay  {*}$outside -min    0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min    0 $core_outputs

# Core reset, bounded as an asynchronous input below
set_input_delay  {*}$outside 0 [get_ports core_rst_n]

# ============================================================================
# Reference clock ports
# ============================================================================

set outside [at_mean_arrival ref_clk]

set_input_delay  {*}$outside -max 4000 [get_ports {scan_in[16]}]
set_input_delay  {*}$outside -min    0 [get_ports {scan_in[16]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$outside -min    0 [get_ports {scan_out[16]}]

# Reference reset, bounded as an asynchronous input below
set_input_delay  {*}$outside 0 [get_ports ref_rst_n]

# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================

# The tester clocks are not related. The Gray count and running flag still
# enter the core domain through two-stage synchronizers, bounded to one
# functional core period as in functional mode.
set ref_samples [get_pins u_tick_receiver/*/first_stage*/D]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ref_clk] -to $ref_samples
# The synchronizers resolve the sample, so no hold relation exists
set_false_path -hold -from [get_clocks ref_clk] -to $ref_samples

# The reset pins stay asynchronous to the tester clocks, with the same bound.
# With test_mode high the synchronizers pass each reset pin straight on, so
# the core reset also reaches the ready and valid outputs through their
# gates, a path from port to port. That path gets the shift period less the
# 40% output budget (6,000 ps), since one functional period left nothing of
# the 4,000 ps output delay (run full_3: -3,260 ps at SS on a 260 ps path).
# The second bound names both ends, so it takes precedence over the first.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n ref_rst_n}]
set_max_delay 6000 -ignore_clock_latency -from [get_ports core_rst_n] -to [all_outputs]
# An asynchronous reset pin has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n ref_rst_n}]
