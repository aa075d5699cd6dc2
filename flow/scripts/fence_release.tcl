# ============================================================================
# fence_release.tcl   centre fence for global placement only
# ============================================================================

# The legalizer packs the cells of a fenced group into the corners of its
# region, which stretched the matcher's wires by 20 um on average. The
# fence therefore shapes global placement alone and is dissolved before
# the first detailed placement. Its box stays on the block as a property
# for the reports.
set block [ord::get_db_block]
set fence_group [$block findGroup centre]
if {$fence_group ne "NULL"} {
  set fence_region [$fence_group getRegion]
  set fence_box [lindex [$fence_region getBoundaries] 0]
  odb::dbStringProperty_create $block centre_fence \
    "[$fence_box xMin] [$fence_box yMin] [$fence_box xMax] [$fence_box yMax]"
  set released 0
  foreach inst [$fence_group getInsts] {
    $fence_group removeInst $inst
    incr released
  }
  odb::dbGroup_destroy $fence_group
  odb::dbRegion_destroy $fence_region
  utl::info FLW 932 "Centre fence released, $released cells."
}
