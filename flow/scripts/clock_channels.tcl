# ============================================================================
# clock_channels.tcl   tree branches into the channels between macros
# ============================================================================

# The register files block M1 to M4, so a horizontal clock wire cannot
# cross one: the router takes it round the macro's end. The tree builder
# and the placement estimate see the straight line. In run drop_9 one
# tree buffer east of bank 0's request register file fed six leaf buffers
# in the channel between the bank's two register files; its net routed
# 95 um of M4 and M5 for sinks within 25 um of it, 21 to 25 ps of wire
# against 8 ps on the estimate, and the flip-flops behind those leaves
# were the tree's latest sinks (290.6 ps at SS against 275.1 ps for the
# next leaf), which put the skew at 52.5 ps.
#
# Here each tree net whose loads include tree buffers that lie behind a
# macro from its driver (a macro stands between them in x over their whole
# span in y) gets a copy of its driver, placed among those loads and fed
# from the driver's own input, which then drives them. The copy stands at
# the same level of the tree, its input branch crosses round the macro
# once, to one pin, and its own net stays in the channel. Leaf nets, which
# drive flip-flops and gates, are left as built.
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set ::channel_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::channel_macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The macro that stands between two points in x over their span in y, or ""
proc channel_blocker {x1 y1 x2 y2} {
  foreach macro $::channel_macros {
    lassign $macro name xlo ylo xhi yhi
    if {$xlo > min($x1, $x2) && $xhi < max($x1, $x2) && $ylo <= min($y1, $y2) && $yhi >= max($y1, $y2)} {
      return $name
    }
  }
  return ""
}

proc channel_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    utl::error FLW 990 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  return [list $x $y]
}

set channel_copies 0
set tree_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set tree_loads 1
  foreach iterm $loads {
    if {![string match clkbuf_* [[$iterm getInst] getName]]} {
      set tree_loads 0
    }
  }
  if {$tree_loads && [llength $loads] > 0} {
    lappend tree_nets [list $net $driver $loads]
  }
}

foreach entry $tree_nets {
  lassign $entry net driver loads
  lassign [channel_point $driver] driver_x driver_y
  set groups [dict create]
  foreach iterm $loads {
    lassign [channel_point $iterm] x y
    set macro [channel_blocker $driver_x $driver_y $x $y]
    if {$macro ne ""} {
      dict lappend groups "$macro [expr {$x < $driver_x ? "west" : "east"}]" $iterm
    }
  }
  set driver_inst [$driver getInst]
  set input [[$driver_inst findITerm A] getNet]
  if {$input eq "NULL"} {
    utl::error FLW 991 "[$driver_inst getName] has no input net"
  }
  dict for {side members} $groups {
    if {[llength $members] == [llength $loads]} {
      utl::warn FLW 992 "[$net getName]: all [llength $loads] loads lie behind [lindex $side 0] from its driver; left as built"
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [llength $members])}]
    set y [expr {round($sum_y / [llength $members])}]
    set copy_name "clkbuf_channel_${channel_copies}_[$driver_inst getName]"
    set copy [odb::dbInst_create $block [$driver_inst getMaster] $copy_name]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input
    set copy_net [odb::dbNet_create $block "clknet_channel_${channel_copies}_[$net getName]"]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $copy_net
    }
    utl::info FLW 993 [format "%s: %d of %d loads behind %s (%s), driven by %s at (%.1f, %.1f)" \
      [$net getName] [llength $members] [llength $loads] [lindex $side 0] [lindex $side 1] \
      $copy_name [expr {$x / $micron}] [expr {$y / $micron}]]
    incr channel_copies
  }
}
utl::info FLW 994 "$channel_copies tree buffers copied into channels behind macros"
