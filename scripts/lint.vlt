// ============================================================================
// lint.vlt   lint waivers of the RTL
// ============================================================================

`verilator_config

// Scan inputs are wired by the scan stitching of the placed netlist.
lint_off -rule UNUSEDSIGNAL -file "*rtl/credit_scheduler.sv" -match "*scan_in*"
