# ============================================================================
# vt_slvt_swapped.tcl   LVT logic cells swapped to SLVT up to 35 %
# ============================================================================

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set db    [ord::get_db]

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend cells $inst
  }
}

set target [expr {int(0.35 * [llength $cells])}]
set swapped 0
foreach inst $cells {
  if {$swapped >= $target} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_L$} $name _SL twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}

puts "CASE swapped $swapped of [llength $cells] cells to SLVT"
write_db $::env(CASE_OUT)
