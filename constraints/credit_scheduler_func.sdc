# ============================================================================
# credit_scheduler_func.sdc   functional mode constraints
# ============================================================================

# Times in ps, capacitances in fF

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name ref_clk  -period 6400 [get_ports ref_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds both test controls low. The flow's own constraints
# leave them free, so that shift paths get hold repair as well.
if {![info exists ::scan_controls_free] || !$::scan_controls_free} {
  # Scan shift is disabled in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # Reset synchronizers are not bypassed in functional mode
  set_case_analysis 0 [get_ports test_mode]
}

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
# Core clock interfaces
# ============================================================================

set outside [at_mean_arrival core_clk]

# Request stream, north
set_input_delay  {*}$outside -max 650 [get_ports {req_valid req_data[*]}]
set_input_delay  {*}$outside -min   0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$outside -max 600 [get_ports req_ready]
set_output_delay {*}$outside -min   0 [get_ports req_ready]

# Grant stream, north
set_output_delay {*}$outside -max 625 [get_ports {grant_valid grant_data[*]}]
set_output_delay {*}$outside -min   0 [get_ports {grant_valid grant_data[*]}]
set_input_delay  {*}$outside -max 650 [get_ports grant_ready]
set_input_delay  {*}$outside -min   0 [get_ports grant_ready]

# Arrival reports and pause, east
set_input_delay  {*}$outside -max 500 [get_ports {arr_valid arr_data[*]}]
set_input_delay  {*}$outside -min   0 [get_ports {arr_valid arr_data[*]}]
set_output_delay {*}$outside -max 625 [get_ports arr_ready]
set_output_delay {*}$outside -min   0 [get_ports arr_ready]
set_input_delay  {*}$outside -max 450 [get_ports {pause[*]}]
set_input_delay  {*}$outside -min   0 [get_ports {pause[*]}]

# Core reset, south. Its paths are bounded as an asynchronous input below.
set_input_delay  {*}$outside 0 [get_ports core_rst_n]

# Core scan chains 0 to 15, south
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$outside -max 650 [get_ports $core_scan_in]
set_input_delay  {*}$outside -min   0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max 625 [get_ports $core_scan_out]
set_output_delay {*}$outside -min   0 [get_ports $core_scan_out]

# ============================================================================
# Reference clock interfaces
# ============================================================================

set outside [at_mean_arrival ref_clk]

# Reference reset, south, bounded as an asynchronous input below
set_input_delay  {*}$outside 0 [get_ports ref_rst_n]

# Reference scan chain 16, south
set_input_delay  {*}$outside -max 650 [get_ports {scan_in[16]}]
set_input_delay  {*}$outside -min   0 [get_ports {scan_in[16]}]
set_output_delay {*}$outside -max 625 [get_ports {scan_out[16]}]
set_output_delay {*}$outside -min   0 [get_ports {scan_out[16]}]

# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================

# The Gray count and running flag of the reference ticker are sampled by
# two-stage synchronizers. Their skew is bounded to one core period, so that
# a sample sees at most one changed bit.
set ref_samples [get_pins u_tick_receiver/*/first_stage*/D]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ref_clk] -to $ref_samples
# The synchronizers resolve the sample, so no hold relation exists
set_false_path -hold -from [get_clocks ref_clk] -to $ref_samples

# Both resets assert asynchronously and release through their own reset
# synchronizers. The bound keeps the release within one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n ref_rst_n}]
# An asynchronous reset pin has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n ref_rst_n}]
