# ============================================================================
# clock_sinks.tcl   flip-flops far from their leaf buffer brought to it
# ============================================================================

# The global placer puts a flip-flop where its data pins pull it, and a
# few registers behind clock gates land far from the rest of their branch:
# in run full_12, one of port 9's depth flip-flops stood 43 um from its leaf
# buffer, beside pacer 9, and arrived 3.4 ps after its branch, which made
# the core clock's skew 42.9 ps at SS against 40 ps. On that run's tree,
# 28 of the 8,620 flip-flops on tree buffers stood over 20 um from their
# leaf buffer and 11 over 25 um; all but one are configuration, tick or
# reference reset registers. After the tree is built, each flip-flop more
# than CLOCK_SINK_REACH from the buffer that drives its clock is moved onto
# the line to that buffer, at half that distance from it; the detailed
# placement after timing repair legalizes it.
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set reach  [expr {$::env(CLOCK_SINK_REACH) * $micron}]
if {$reach <= 0} {
  utl::error FLW 925 "CLOCK_SINK_REACH must be above 0"
}

set moved 0
set sinks 0
set longest 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]
        || [$inst isFixed]} {
      continue
    }
    incr sinks
    lassign [$iterm getAvgXY] found sink_x sink_y
    set distance [expr {abs($sink_x - $driver_x) + abs($sink_y - $driver_y)}]
    if {$distance <= $reach} {
      continue
    }
    set longest [expr {max($longest, $distance / $micron)}]
    set along [expr {0.5 * $reach / $distance}]
    lassign [$inst getLocation] x y
    set new_x [expr {round($x + ($driver_x - $sink_x) * (1.0 - $along))}]
    set new_y [expr {round($y + ($driver_y - $sink_y) * (1.0 - $along))}]
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus PLACED
    utl::info FLW 926 [format "%s moved from %.1f to %.1f um of its leaf buffer %s" [$inst getName] \
      [expr {$distance / $micron}] [expr {0.5 * $reach / $micron}] [[$driver getInst] getName]]
    incr moved
  }
}
utl::info FLW 927 [format "%d of %d clock sinks further than %.1f um from their leaf buffer moved, the furthest at %.1f um" \
  $moved $sinks [expr {$reach / $micron}] $longest]
