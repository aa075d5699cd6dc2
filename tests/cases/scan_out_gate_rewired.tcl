# ============================================================================
# scan_out_gate_rewired.tcl   a scan output gate loses test_mode
# ============================================================================

read_db $::env(CASE_IN)
set block [ord::get_db_block]

set gate [$block findInst scan_out_gate_5]
if {$gate eq "NULL"} {
  puts "CASE_ERROR no scan output gate"
  exit 1
}

# The gate's second input moves from test_mode to scan_en, which is also
# high in shift, so that only the trace can tell the difference
set enable [$gate findITerm B]
$enable disconnect
$enable connect [[$block findBTerm scan_en] getNet]

puts "CASE moved B of scan_out_gate_5 from test_mode to scan_en"
write_db $::env(CASE_OUT)
