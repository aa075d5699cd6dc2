# ============================================================================
# check_vt_mix.tcl   threshold voltage flavours of the placed cells
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "VT_ERROR no block in $::env(CHECK_DB)"
  exit 1
}

# Standard cells are CORE masters other than taps, fill and decap, so tie
# cells count and register files do not.
set counts [dict create LVT 0 RVT 0 SLVT 0]
set areas  [dict create LVT 0 RVT 0 SLVT 0]
set excluded 0
set unplaced 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set type   [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr excluded
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  switch -regexp -- $name {
    {_SL$}  { set vt SLVT }
    {_L$}   { set vt LVT }
    {_R$}   { set vt RVT }
    default {
      lappend unknown $name
      continue
    }
  }
  dict incr counts $vt
  dict set areas $vt [expr {[dict get $areas $vt] + [$master getWidth] * [$master getHeight]}]
}

foreach vt {LVT RVT SLVT} {
  puts "VT_COUNT $vt [dict get $counts $vt] [dict get $areas $vt]"
}
puts "VT_EXCLUDED $excluded"
puts "VT_UNPLACED $unplaced"
puts "VT_UNKNOWN [llength $unknown] [lsort -unique $unknown]"
