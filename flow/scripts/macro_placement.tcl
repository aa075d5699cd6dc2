# ============================================================================
# macro_placement.tcl   bank tiles of register files around the core
# ============================================================================

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set micron  [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($micron)}]
set core_y0 [expr {[$core yMin] / double($micron)}]
set core_x1 [expr {[$core xMax] / double($micron)}]
set core_y1 [expr {[$core yMax] / double($micron)}]

# Register files by bank, from the instance path
# g_bank[b].u_bank_pipeline/.../<macro>
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    utl::error FLW 901 "register file [$inst getName] is outside a bank"
  }
  dict lappend banks $bank [$inst getName]
}
if {[dict size $banks] != 8} {
  utl::error FLW 902 "expected 8 banks of register files, found [dict size $banks]"
}

# ============================================================================
# Tile geometry
# ============================================================================

# A tile holds two upright register files whose pin edges face each other
# across a column of the bank's own logic. Heights step in 2.16 um, which
# keeps macro edges on row boundaries and the M4 pins on their tracks.
# Widths step in 0.432 um, a whole number of sites and M5 tracks.
set macro_width   8.360
set macro_height  28.000
set row_step      2.160
set column_step   0.432
set right_offset  20.736
set tile_width    [expr {$right_offset + $macro_width}]
set tile_pitch_x  31.536
set tile_pitch_y  30.240

set west_x  [expr {ceil($core_x0 / $column_step - 1e-6) * $column_step}]
set east_x  [expr {floor(($core_x1 - $tile_width) / $column_step + 1e-6) * $column_step}]
set south_y [expr {ceil($core_y0 / $row_step - 1e-6) * $row_step}]

# Banks 2 to 5 along the south edge, with the clock, reset and scan pins
# between banks 3 and 4. Banks 0 and 1 stand on the west edge above them,
# and banks 6 and 7 on the east edge.
set tile_origin [dict create \
  0 [list $west_x                                [expr {$south_y + 2 * $tile_pitch_y}]] \
  1 [list $west_x                                [expr {$south_y + $tile_pitch_y}]] \
  2 [list $west_x                                $south_y] \
  3 [list [expr {$west_x + $tile_pitch_x}]       $south_y] \
  4 [list [expr {$east_x - $tile_pitch_x}]       $south_y] \
  5 [list $east_x                                $south_y] \
  6 [list $east_x                                [expr {$south_y + $tile_pitch_y}]] \
  7 [list $east_x                                [expr {$south_y + 2 * $tile_pitch_y}]]]

# ============================================================================
# Placement
# ============================================================================

# The first register file of a bank by name is mirrored, so that its pins
# face east; the second keeps its pins on the west edge.
dict for {bank names} $banks {
  lassign [lsort $names] left right
  lassign [dict get $tile_origin $bank] x y
  place_macro -macro_name $left  -location [list $x $y] -orientation MY
  place_macro -macro_name $right -location [list [expr {$x + $right_offset}] $y] -orientation R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %-60s %-3s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
  }
}
