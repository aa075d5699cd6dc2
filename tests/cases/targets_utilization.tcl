# ============================================================================
# targets_utilization.tcl   placed database grown past its allowance
# ============================================================================

# Environment: CASE_DB (placed input), CASE_OUT (grown copy). Placed
# BUFx24 cells are stacked at the core's corner until the cell area has
# grown by 4% of the core outside the macros, which takes a placed figure
# above its floorplan figure.

read_db $::env(CASE_DB)
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

set free_area [expr {[$core dx] * double([$core dy]) / ($micron * $micron)}]
foreach inst [$block getInsts] {
  set macro [$inst getMaster]
  if {[$macro isBlock]} {
    set free_area [expr {$free_area - [$macro getWidth] * double([$macro getHeight]) / ($micron * $micron)}]
  }
}
set cell_area [expr {[$master getWidth] * double([$master getHeight]) / ($micron * $micron)}]
set count [expr {int(ceil(0.04 * $free_area / $cell_area))}]

for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $master "case_growth_$index"]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "$count cells of [$master getName] added, [format %.1f [expr {$count * $cell_area}]] um2"

write_db $::env(CASE_OUT)
