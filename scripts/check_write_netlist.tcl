# ============================================================================
# check_write_netlist.tcl   Verilog netlist of a database for the checks
# ============================================================================

read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
