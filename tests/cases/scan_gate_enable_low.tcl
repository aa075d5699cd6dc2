# ============================================================================
# scan_gate_enable_low.tcl   one clock gate loses its test enable
# ============================================================================

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set db    [ord::get_db]

# A gate of flip-flops, so that shift leaves them unknown. The
# register-file gates drive macros, which the shift simulation does not
# follow.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
  }
}
if {[llength $gates] == 0} {
  puts "CASE_ERROR no clock gate"
  exit 1
}
set gate [$block findInst [lindex [lsort $gates] 0]]

# SE is tied low, so that shift depends on the functional enable
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] case_scan_enable_tie]
set low [odb::dbNet_create $block case_scan_enable_low]
[$tie findITerm L] connect $low
set enable [$gate findITerm SE]
$enable disconnect
$enable connect $low

puts "CASE tied SE of [$gate getName] low"
write_db $::env(CASE_OUT)
