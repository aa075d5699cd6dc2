# ============================================================================
# regions.tcl   centre fence of the eligibility matrix and matcher
# ============================================================================

# The matrix and the matcher share a fence in the centre, between the bank
# tiles. It is sized for the final revision's logic, which lands there
# alone. A larger fence would push the rest of the block past 65%.
set fence_area   4500.0
set front_depth  9.0
set north_band   11.0

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]
set core_y1 [expr {[$core yMax] / $micron}]

# Inner edges of the bank tiles: west and east columns, south row
set west_edge  0.0
set east_edge  1e9
set south_edge 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / $micron}]
  set x1 [expr {[$box xMax] / $micron}]
  set y0 [expr {[$box yMin] / $micron}]
  set y1 [expr {[$box yMax] / $micron}]
  regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
  if {$bank in {0 1}} {
    set west_edge [expr {max($west_edge, $x1)}]
  } elseif {$bank in {6 7}} {
    set east_edge [expr {min($east_edge, $x0)}]
  } else {
    set south_edge [expr {max($south_edge, $y1)}]
  }
}

set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^(u_eligibility_matrix|u_matcher)/} [$inst getName]]} {
    lappend members $inst
    set master [$inst getMaster]
    set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
  }
}

# Rows are 0.27 um tall and sites 0.054 um wide
set fence_x0 [expr {ceil(($west_edge + $front_depth) / 0.054) * 0.054}]
set fence_x1 [expr {floor(($east_edge - $front_depth) / 0.054) * 0.054}]
set fence_y0 [expr {ceil(($south_edge + $front_depth) / 0.27) * 0.27}]
set fence_y1 [expr {ceil(($fence_y0 + $fence_area / ($fence_x1 - $fence_x0)) / 0.27) * 0.27}]
if {$fence_y1 > $core_y1 - $north_band} {
  utl::warn FLW 930 [format "centre fence reaches %.2f um into the north band" \
    [expr {$fence_y1 - ($core_y1 - $north_band)}]]
}

set region [odb::dbRegion_create $block centre]
odb::dbBox_create $region \
  [expr {round($fence_x0 * $micron)}] [expr {round($fence_y0 * $micron)}] \
  [expr {round($fence_x1 * $micron)}] [expr {round($fence_y1 * $micron)}]
$region setRegionType EXCLUSIVE

set group [odb::dbGroup_create $region centre]
foreach inst $members {
  $group addInst $inst
}

utl::info FLW 931 [format "Centre fence %.2f %.2f %.2f %.2f (%.0f um2), %d cells of %.0f um2." \
  $fence_x0 $fence_y0 $fence_x1 $fence_y1 \
  [expr {($fence_x1 - $fence_x0) * ($fence_y1 - $fence_y0)}] [llength $members] $member_area]
