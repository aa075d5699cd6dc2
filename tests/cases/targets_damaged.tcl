# ============================================================================
# targets_damaged.tcl   placed database with broken floorplan targets
# ============================================================================

# Environment: CASE_DB (input), CASE_OUT (damaged copy). Bank 3's mirrored
# register file is turned to R0, and the pin req_valid is moved to the
# south edge.

read_db $::env(CASE_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {*g_bank?\[3?\]*} [$inst getName]]
      && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

set die  [$block getDieArea]
set bpin [lindex [[$block findBTerm req_valid] getBPins] 0]
set box  [$bpin getBBox]
set dx   [expr {[$box xMax] - [$box xMin]}]
set dy   [expr {[$box yMax] - [$box yMin]}]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
foreach shape [$bpin getBoxes] {
  odb::dbBox_destroy $shape
}
odb::dbBox_create $bpin $layer [$box xMin] [$die yMin] [expr {[$box xMin] + $dx}] [expr {[$die yMin] + $dy}]

write_db $::env(CASE_OUT)
