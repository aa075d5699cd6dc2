# ============================================================================
# eco_local_route.tcl   local routing of an ECO's nets
# ============================================================================

# Started by eco_local_route.sh, once for each pass of a round.
# ECO_LOCAL_PASS is route, splice or check.

proc local_fail {message} {
  puts "eco_local_route: FAIL $message"
  exit 1
}

proc local_peak {} {
  set file [open /proc/self/status]
  regexp {VmHWM:\s+(\d+)} [read $file] -> peak
  close $file
  utl::info FLW 997 [format "peak resident memory %.1f GB" [expr {$peak / 1048576.0}]]
}

proc local_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    local_fail "$name is not set"
  }
  return $::env($name)
}

proc local_names {path} {
  if {![file readable $path]} {
    local_fail "no list of nets $path"
  }
  set file [open $path]
  set names {}
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend names $line
    }
  }
  close $file
  if {[llength $names] == 0} {
    local_fail "$path names no net"
  }
  return $names
}

set pass [local_env ECO_LOCAL_PASS]
set work [local_env ECO_LOCAL_WORK]
if {$pass ni {route splice check}} {
  local_fail "ECO_LOCAL_PASS is '$pass', not route, splice or check"
}

# Fill stage's list
set filler_masters {}
foreach flavour {L R SL} {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_masters ${base}_ASAP7_75t_$flavour
  }
}

# ============================================================================
# Gcell sets
# ============================================================================

# Sets of gcells are dicts keyed "column,row"
proc gcells_mark {name x1 y1 x2 y2 bloat} {
  upvar $name cells
  set step $::gcell_step
  for {set column [expr {$x1 / $step - $bloat}]} {$column <= $x2 / $step + $bloat} {incr column} {
    for {set row [expr {$y1 / $step - $bloat}]} {$row <= $y2 / $step + $bloat} {incr row} {
      dict set cells $column,$row 1
    }
  }
}

proc gcells_touch {name x1 y1 x2 y2} {
  upvar $name cells
  set step $::gcell_step
  for {set column [expr {$x1 / $step}]} {$column <= $x2 / $step} {incr column} {
    for {set row [expr {$y1 / $step}]} {$row <= $y2 / $step} {incr row} {
      if {[dict exists $cells $column,$row]} {
        return 1
      }
    }
  }
  return 0
}

proc gcells_net {name net} {
  upvar $name cells
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[gcells_touch cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Wires as shapes and as text
# ============================================================================

# Patch offsets are not given by the decoder, so they are read from the
# wire's own entries, four after each patch opcode
proc wire_patch_offsets {wire} {
  set offsets {}
  for {set entry 0} {$entry < [$wire length]} {incr entry} {
    if {([$wire getOpcode $entry] & 31) == 14} {
      lappend offsets {*}[lmap step {0 1 2 3} {$wire getData [expr {$entry + $step}]}]
    }
  }
  return $offsets
}

# Shapes of a wire, each a layer and a box or a via and its point. A
# segment takes the layer's or the rule's width and its points' extensions.
proc wire_shapes {net} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  set shapes {}
  set last {}
  set offsets [wire_patch_offsets $wire]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension [expr {$width / 2}]
      } else {
        lassign [$decoder getPoint_ext] x y extension
      }
      if {$last ne ""} {
        lassign $last last_x last_y last_extension
        set half [expr {$width / 2}]
        if {$last_x == $x && $last_y < $y} {
          lappend shapes [list $layer [expr {$x - $half}] [expr {$last_y - $last_extension}] \
            [expr {$x + $half}] [expr {$y + $extension}]]
        } elseif {$last_x == $x} {
          lappend shapes [list $layer [expr {$x - $half}] [expr {$y - $extension}] \
            [expr {$x + $half}] [expr {$last_y + $last_extension}]]
        } elseif {$last_x < $x} {
          lappend shapes [list $layer [expr {$last_x - $last_extension}] [expr {$y - $half}] \
            [expr {$x + $extension}] [expr {$y + $half}]]
        } else {
          lappend shapes [list $layer [expr {$x - $extension}] [expr {$y - $half}] \
            [expr {$last_x + $last_extension}] [expr {$y + $half}]]
        }
      }
      set last [list $x $y $extension]
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      if {$opcode == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      lassign $last x y
      lappend shapes [list $via $x $y]
      if {[$via getBottomLayer] eq $layer} {
        set layer [$via getTopLayer]
      } else {
        set layer [$via getBottomLayer]
      }
      set width [$layer getWidth]
      set last [list $x $y [expr {$width / 2}]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lassign $last x y
      lassign [lrange $offsets 0 3] x1 y1 x2 y2
      set offsets [lrange $offsets 4 end]
      lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    } elseif {$opcode != $odb::dbWireDecoder_ITERM && $opcode != $odb::dbWireDecoder_BTERM} {
      local_fail "net [$net getName] has wire opcode $opcode"
    }
  }
  return $shapes
}

# A wire as lines of text that name layers, vias, rules and pins, so that
# another session can encode it again
proc wire_text {net} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  set lines {}
  set offsets [wire_patch_offsets $wire]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode {
      0 {
        lappend lines [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      1 {
        lappend lines [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      }
      4 {
        lappend lines [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
      }
      5 {
        lappend lines [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      }
      6 {
        lappend lines [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
      }
      7 {
        lappend lines [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      }
      8 {
        lappend lines [list rect {*}[lrange $offsets 0 3]]
        set offsets [lrange $offsets 4 end]
      }
      9 {
        set iterm [$decoder getITerm]
        lappend lines [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      11 {
        # A rule belongs to the path or junction before it
        lset lines end [concat [lindex $lines end] [list [[[$decoder getRule] getNonDefaultRule] getName]]]
      }
      default {
        local_fail "net [$net getName] has wire opcode $opcode, which cannot be written as text"
      }
    }
  }
  return $lines
}

# ============================================================================
# Route: window of the nets to route, held nets, keep-outs, routing
# ============================================================================

if {$pass eq "route"} {
  read_db [local_env ECO_LOCAL_DB]
  set block  [ord::get_db_block]
  set tech   [[ord::get_db] getTech]
  set micron [$block getDbUnitsPerMicron]
  set names  [local_names [local_env ECO_LOCAL_NETS]]
  set start  [clock seconds]

  set targets [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      local_fail "net $name is not in the database"
    }
    if {[$net isSpecial]} {
      local_fail "net $name is a supply net"
    }
    dict set targets [$net getName] $net
  }

  set destroyed 0
  dict for {name net} $targets {
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }

  # Nets without guides, or with a pin outside them, need new guides. The
  # incremental global router gave them none when started and ended in this
  # session, since it routes only what is edited in between. Run anew, the
  # global router routes only nets without wires, and it does not count the
  # usage of routed nets, so these guides may cross crowded gcells.
  set_routing_layers -signal M2-M7 -clock M4-M7
  set ::gcell_step [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]
  set unguided {}
  dict for {name net} $targets {
    set covered [dict create]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      gcells_mark covered [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
    }
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {![gcells_touch covered [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend unguided $net
        break
      }
    }
  }
  if {[llength $unguided] > 0} {
    set_global_routing_layer_adjustment M2-M7 0.25
    source [file join [file dirname [info script]] pre_grt.tcl]
    if {[catch {global_route -congestion_iterations 30} message]} {
      local_fail "global routing: $message"
    }
    foreach net $unguided {
      if {[llength [$net getGuides]] == 0} {
        local_fail "net [$net getName] has no guides after global routing"
      }
    }
  }
  utl::info FLW 990 "[dict size $targets] nets to route, [llength $unguided] of them without guides to every pin"

  # The routing session keeps only the cells and wires around the nets
  # to route. Pin access then covers those cells alone, and the router's
  # passes find empty clips elsewhere (15 to 25 minutes on the whole block
  # at 4 threads, run eco_trial, section 6).
  set margin 3
  set window [dict create]
  set near   [dict create]
  set reach  [dict create]
  dict for {name net} $targets {
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    lappend boxes {*}[lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach box $boxes {
      gcells_mark window [$box xMin] [$box yMin] [$box xMax] [$box yMax] $margin
      gcells_mark near   [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {$margin + 1}]
      gcells_mark reach  [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {$margin + 3}]
    }
  }

  set kept 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}
        && [gcells_touch window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      incr kept
      continue
    }
    odb::dbInst_destroy $inst
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![gcells_touch near [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
          odb::dbSBox_destroy $sbox
        }
      }
    }
  }

  # Keep-outs from the earlier checks. A corner marker between a net routed
  # again and a held net lies at a convex corner of the held net, and the
  # router does not weigh the corners of fixed shapes. A box the size of
  # the rule's spacing in the corner's diagonal is an obstruction to it,
  # whose spacing it keeps. Only the marked corner is kept out. With every
  # convex corner of the held nets kept out from the start, or also the
  # corners within one pitch of a marker, the router found no access to
  # some pins and stopped with violations left.
  set corner_rules [dict create]
  foreach layer [$tech getLayers] {
    set property [odb::dbStringProperty_find $layer LEF58_CORNERSPACING]
    if {[$layer getType] ne "ROUTING" || $property eq "NULL"} {
      continue
    }
    set rule [$property getValue]
    if {[string match *CONVEXCORNER* $rule] && [regexp {SPACING\s+([\d.]+)} $rule -> spacing]} {
      dict set corner_rules [$layer getName] [expr {round($spacing * $micron)}]
    }
  }
  set markers [dict create]
  if {[info exists ::env(ECO_LOCAL_KEEPOUTS)] && $::env(ECO_LOCAL_KEEPOUTS) ne ""} {
    set file [open $::env(ECO_LOCAL_KEEPOUTS)]
    foreach line [split [string trim [read $file]] "\n"] {
      if {$line eq ""} {
        continue
      }
      if {[llength $line] != 6 || ![dict exists $corner_rules [lindex $line 0]]} {
        local_fail "unparsed keep-out line: $line"
      }
      lassign $line layer x1 y1 x2 y2 held_name
      dict lappend markers $held_name [list $layer $x1 $y1 $x2 $y2]
    }
    close $file
  }

  # Held nets. Each routed net near the window becomes a special net whose
  # wire shapes there are special wires, which the router sees as fixed
  # shapes. Nothing of this session is written back but the new wires. A
  # net is looked at when its guides come within two gcells of the window's
  # surroundings, since a wire can leave its guides by a gcell.
  set held 0
  set boxes 0
  set keepouts {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $targets [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || ![gcells_net reach $net]} {
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      $net clearGuides
      $net setSpecial
      continue
    }
    set shapes [wire_shapes $net]
    odb::dbWire_destroy $wire
    $net clearGuides
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[llength $shape] == 3} {
        lassign $shape via x y
        set inside [gcells_touch near $x $y $x $y]
      } else {
        lassign $shape layer x1 y1 x2 y2
        set inside [gcells_touch near $x1 $y1 $x2 $y2]
      }
      if {$inside} {
        odb::dbSBox_create $swire {*}$shape NONE
        incr boxes
      }
    }
    incr held
    if {![dict exists $markers [$net getName]]} {
      continue
    }

    # Convex corners of the held net within each of its markers
    set rects [dict create]
    foreach shape $shapes {
      if {[llength $shape] == 3} {
        lassign $shape via x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL"} {
            dict lappend rects [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } else {
        lassign $shape layer x1 y1 x2 y2
        dict lappend rects [$layer getName] [list $x1 $y1 $x2 $y2]
      }
    }
    foreach marker [dict get $markers [$net getName]] {
      lassign $marker layer mx1 my1 mx2 my2
      set side [dict get $corner_rules $layer]
      set found 0
      set list [expr {[dict exists $rects $layer] ? [dict get $rects $layer] : {}}]
      foreach rect $list {
        lassign $rect x1 y1 x2 y2
        foreach {px py qx qy} [list $x2 $y2 1 1 $x1 $y2 -1 1 $x2 $y1 1 -1 $x1 $y1 -1 -1] {
          if {$px < $mx1 || $px > $mx2 || $py < $my1 || $py > $my2} {
            continue
          }
          # Convex when no other shape covers one of the three outer quadrants
          set convex 1
          foreach other $list {
            lassign $other ox1 oy1 ox2 oy2
            foreach {sx sy} {1 1 -1 1 1 -1 -1 -1} {
              if {$sx == -$qx && $sy == -$qy} {
                continue
              }
              set in_x [expr {$sx > 0 ? ($ox1 <= $px && $px < $ox2) : ($ox1 < $px && $px <= $ox2)}]
              set in_y [expr {$sy > 0 ? ($oy1 <= $py && $py < $oy2) : ($oy1 < $py && $py <= $oy2)}]
              if {$in_x && $in_y} {
                set convex 0
              }
            }
          }
          if {$convex} {
            set ax [expr {$px + $qx * $side}]
            set ay [expr {$py + $qy * $side}]
            lappend keepouts [list $layer [expr {min($px, $ax)}] [expr {min($py, $ay)}] \
              [expr {max($px, $ax)}] [expr {max($py, $ay)}]]
            set found 1
          }
        }
      }
      if {!$found} {
        utl::warn FLW 991 "no convex corner of [$net getName] at marker $marker, which is kept out as it is"
        lappend keepouts [list $layer [expr {$mx1 - 1}] [expr {$my1 - 1}] [expr {$mx2 + 1}] [expr {$my2 + 1}]]
      }
    }
  }
  # Keep-outs of earlier rounds may lie away from this round's window
  set away 0
  foreach name [dict keys $markers] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      local_fail "keep-out net $name is not in the database"
    }
    if {[llength [$net getSWires]] == 0} {
      incr away
    }
  }
  foreach keepout [lsort -unique $keepouts] {
    lassign $keepout layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
  utl::info FLW 992 [format "%d wires removed; %d cells and %d held nets with %d shapes near the window (%d gcells); %d keep-outs, %d held nets of earlier keep-outs away; %d s" \
    $destroyed $kept $held $boxes [dict size $window] [llength [lsort -unique $keepouts]] $away [expr {[clock seconds] - $start}]]

  # Pin access catalog. Cells that an ECO adds have no pin access index
  # while the others keep the routing stage's, and with such a mix the
  # router crashed while writing access points back (run eco_trial,
  # section 5.2). With cells removed around the window it crashed there
  # too, so the catalog is always built afresh.
  set slots -1
  set masters [dict create]
  foreach inst [$block getInsts] {
    set slots [expr {max($slots, [$inst getPinAccessIdx])}]
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set slot 0} {$slot <= $slots} {incr slot} {
          $mpin clearPinAccess $slot
        }
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }

  # Clean routes of the trial were clean after the fourth pass. Where keep-outs
  # left no access the count stayed flat from the fourth pass on, and the
  # sixth took 15 GB, so routing ends after the fifth.
  set capture $work/route.txt
  utl::teeFileBegin $capture
  set failed [catch {
    detailed_route -output_drc $work/route_drc.rpt -droute_end_iter 4 -verbose 1
  } message]
  utl::teeFileEnd
  if {$failed} {
    set file [open $capture]
    set pins [lmap {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not} [read $file]] {set pin}]
    close $file
    if {[llength $pins] > 0} {
      local_fail "detailed routing stopped with DRT-1231 on [join $pins {, }]"
    }
    local_fail "detailed routing stopped: $message"
  }
  set violations [detailed_route_num_drvs]
  utl::info FLW 993 "detailed routing left $violations violations"
  if {$violations > 0} {
    local_fail "$violations routing violations left ($work/route_drc.rpt)"
  }

  set file [open $work/wires.txt w]
  dict for {name net} $targets {
    if {[$net getWire] eq "NULL"} {
      local_fail "net $name has no wire after routing"
    }
    puts $file [list net $name]
    foreach line [wire_text $net] {
      puts $file $line
    }
  }
  close $file
  local_peak
  exit 0
}

# ============================================================================
# Splice: new wires into the database, then fill
# ============================================================================

if {$pass eq "splice"} {
  read_db [local_env ECO_LOCAL_DB]
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]

  set wires [dict create]
  set file [open $work/wires.txt]
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[lindex $line 0] eq "net"} {
      set name [lindex $line 1]
      dict set wires $name {}
    } else {
      dict lappend wires $name $line
    }
  }
  close $file
  if {[dict size $wires] == 0} {
    local_fail "no wire in $work/wires.txt"
  }

  # Junctions are numbered by the encoder, so the routing session's
  # numbers are mapped to the new ones
  set encoder [odb::dbWireEncoder]
  dict for {name lines} $wires {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      local_fail "net $name is not in the database"
    }
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    set junctions [dict create]
    foreach line $lines {
      set fields [lrange $line 1 end]
      switch [lindex $line 0] {
        path {
          lassign $fields layer_name type rule_name
          set layer [$tech findLayer $layer_name]
          if {$rule_name eq ""} {
            $encoder newPath $layer $type
          } else {
            $encoder newPath $layer $type [[$block findNonDefaultRule $rule_name] getLayerRule $layer]
          }
        }
        junction {
          lassign $fields junction type rule_name
          if {$rule_name ne ""} {
            local_fail "net $name has a junction with a rule, which is not encoded"
          }
          $encoder newPath [dict get $junctions $junction] $type
        }
        point {
          lassign $fields x y junction
          dict set junctions $junction [$encoder addPoint $x $y]
        }
        point_ext {
          lassign $fields x y extension junction
          dict set junctions $junction [$encoder addPoint $x $y $extension]
        }
        via {
          lassign $fields via_name junction
          set via [$block findVia $via_name]
          if {$via eq "NULL"} {
            local_fail "net $name uses via $via_name, which the database lacks"
          }
          dict set junctions $junction [$encoder addVia $via]
        }
        tech_via {
          lassign $fields via_name junction
          dict set junctions $junction [$encoder addTechVia [$tech findVia $via_name]]
        }
        rect {
          $encoder addRect {*}$fields
        }
        iterm {
          lassign $fields inst_name mterm_name
          $encoder addITerm [[$block findInst $inst_name] findITerm $mterm_name]
        }
        default {
          local_fail "unparsed wire line of $name: $line"
        }
      }
    }
    $encoder end

    # Read back, junction numbers aside
    set strip {apply {{lines} {lmap line $lines {
      expr {[lindex $line 0] in {point point_ext via tech_via} ? [lrange $line 0 end-1] : $line}}}}}
    if {[{*}$strip [wire_text $net]] ne [{*}$strip $lines]} {
      local_fail "net $name reads back otherwise than it was routed"
    }
  }
  utl::info FLW 994 "[dict size $wires] wires spliced"

  set before [llength [$block getInsts]]
  filler_placement $filler_masters
  if {[catch {check_placement} message]} {
    local_fail "placement check after fill: $message"
  }
  global_connect
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  if {$floating > 0} {
    local_fail "$floating supply pins left unconnected"
  }
  utl::info FLW 995 "[expr {[llength [$block getInsts]] - $before}] fillers placed"
  write_db [local_env ECO_LOCAL_RESULT]
  local_peak
  exit 0
}

# ============================================================================
# Check: opens, antennas, held wires, rules around the nets routed again
# ============================================================================

# A marker counts when the checker gives it under two tilings. The checker
# works in tiles of seven gcells, and at a tile's edge it also marks
# spacing, end-of-line and width on shapes that it has cut, which
# sign-off leaves out. With gcells of another size every tile edge moves,
# the die's own edge aside, while a true marker stays where it is.
proc check_markers {boxes report} {
  set markers [dict create]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set text ""
  set index 0
  foreach box $boxes {
    set path ${report}_$index.rpt
    drt::check_drc -box $box -output_file $path
    if {![file readable $path]} {
      local_fail "the checker wrote no report $path"
    }
    set file [open $path]
    append text [read $file]
    close $file
    incr index
  }
  set entries [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text]
  if {[llength $entries] / 8 != [regexp -all {violation type:} $text]} {
    local_fail "unparsed marker in ${report}_*.rpt"
  }
  foreach {all type sources x1 y1 x2 y2 layer} $entries {
    set inside 0
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {$x2 * $micron >= $bx1 && $x1 * $micron <= $bx2 && $y2 * $micron >= $by1 && $y1 * $micron <= $by2} {
        set inside 1
        break
      }
    }
    if {$inside} {
      set nets [lsort [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]]
      dict set markers [list $type $layer $x1 $y1 $x2 $y2 $nets] 1
    }
  }
  return $markers
}

if {$pass eq "check"} {
  set start [clock seconds]
  set result [local_env ECO_LOCAL_DB]
  read_db $result
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set names  [local_names [local_env ECO_LOCAL_NETS]]
  set routed [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      local_fail "net $name is not in the database"
    }
    dict set routed [$net getName] $net
  }
  set failures {}

  if {![design_is_routed -verbose]} {
    lappend failures "nets are left open"
  }
  set antennas [check_antennas]
  if {$antennas > 0} {
    lappend failures "$antennas nets break the antenna rules"
  }
  if {[catch {check_placement} message]} {
    lappend failures "placement check: $message"
  }

  # Every other net keeps its wire entry for entry
  set input_db [odb::dbDatabase_create]
  odb::read_db $input_db [local_env ECO_LOCAL_INPUT]
  set input_block [[$input_db getChip] getBlock]
  set changed {}
  set compared 0
  foreach input_net [$input_block getNets] {
    set name [$input_net getName]
    if {[dict exists $routed $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend changed $name
      continue
    }
    if {[$input_net isSpecial]} {
      set count [llength [concat {*}[lmap swire [$input_net getSWires] {$swire getWires}]]]
      if {$count != [llength [concat {*}[lmap swire [$net getSWires] {$swire getWires}]]]} {
        lappend changed $name
      }
      incr compared
      continue
    }
    set input_wire [$input_net getWire]
    set wire [$net getWire]
    if {($input_wire eq "NULL") != ($wire eq "NULL")} {
      lappend changed $name
      continue
    }
    incr compared
    if {$wire eq "NULL"} {
      continue
    }
    if {[$wire length] != [$input_wire length]} {
      lappend changed $name
      continue
    }
    for {set entry 0} {$entry < [$wire length]} {incr entry} {
      if {[$wire getOpcode $entry] != [$input_wire getOpcode $entry]
          || [$wire getData $entry] != [$input_wire getData $entry]} {
        lappend changed $name
        break
      }
    }
  }
  odb::dbDatabase_destroy $input_db
  utl::info FLW 996 "$compared other nets compared with the input, [llength $changed] changed"
  if {[llength $changed] > 0} {
    lappend failures "[llength $changed] nets not routed again have changed: [lrange $changed 0 9]"
  }
  if {[llength $failures] > 0} {
    local_fail [join $failures "; "]
  }

  # Region: gcells under the pins and guides of the nets routed again
  set grid [$block getGCellGrid]
  set ::gcell_step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set region [dict create]
  dict for {name net} $routed {
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    lappend boxes {*}[lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach box $boxes {
      gcells_mark region [$box xMin] [$box yMin] [$box xMax] [$box yMax] 2
    }
  }

  # Boxes: runs of the checker's tiles in a row
  set tile [expr {7 * $::gcell_step}]
  set tiles [dict create]
  foreach key [dict keys $region] {
    lassign [split $key ,] column row
    dict set tiles [expr {$column * $::gcell_step / $tile}],[expr {$row * $::gcell_step / $tile}] 1
  }
  set boxes {}
  foreach key [lsort -command {apply {{a b} {
      lassign [split $a ,] ax ay
      lassign [split $b ,] bx by
      expr {$ay != $by ? $ay - $by : $ax - $bx}}}} [dict keys $tiles]] {
    lassign [split $key ,] column row
    lassign [lindex $boxes end] x1 y1 x2 y2
    if {[llength $boxes] > 0 && $y1 == $row * $tile && $x2 == $column * $tile} {
      lset boxes end 2 [expr {($column + 1) * $tile}]
    } else {
      lappend boxes [list [expr {$column * $tile}] [expr {$row * $tile}] \
        [expr {($column + 1) * $tile}] [expr {($row + 1) * $tile}]]
    }
  }
  # Cells under the boxes, and nets and supply shapes near the region, are
  # kept in this session alone, since the checker builds every net of the
  # block. A via left on the pin of a dropped cell would be marked for its
  # area.
  set under [dict create]
  foreach box $boxes {
    gcells_mark under {*}$box 1
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![gcells_touch under [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      odb::dbInst_destroy $inst
    }
  }
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![gcells_touch region [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
            odb::dbSBox_destroy $sbox
          }
        }
      }
      continue
    }
    if {[dict exists $routed [$net getName]]
        || ([$net getWire] ne "NULL" && [gcells_net region $net])} {
      incr kept
      $net clearGuides
    } else {
      odb::dbNet_destroy $net
    }
  }

  utl::info FLW 998 "[llength $boxes] boxes over [dict size $region] gcells, $kept nets kept around them"

  file delete -force {*}[glob -nocomplain $work/check_*.rpt]
  # One box at a time: the whole region in one call took 22.7 GB
  set first [check_markers $boxes $work/check_a]
  set die [$block getDieArea]
  set other_step [expr {$::gcell_step * 93 / 100}]
  $grid resetGrid
  $grid addGridPatternX 0 [expr {[$die xMax] / $other_step + 1}] $other_step
  $grid addGridPatternY 0 [expr {[$die yMax] / $other_step + 1}] $other_step
  set second [check_markers $boxes $work/check_b]

  set ours 0
  set edges 0
  set elsewhere 0
  set reroute [dict create]
  set keepouts {}
  set file [open $work/markers.txt w]
  dict for {marker value} $first {
    lassign $marker type layer x1 y1 x2 y2 nets
    set mine [lmap name $nets {expr {[dict exists $routed $name] ? $name : [continue]}}]
    if {![dict exists $second $marker]} {
      incr edges
      puts $file [list tile_edge {*}$marker]
      continue
    }
    if {[llength $mine] == 0} {
      incr elsewhere
      puts $file [list elsewhere {*}$marker]
      continue
    }
    incr ours
    puts $file [list routed {*}$marker]
    foreach name $mine {
      dict set reroute $name 1
    }
    if {$type eq "Corner Spacing"} {
      foreach name $nets {
        if {$name ni $mine} {
          lappend keepouts [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $micron)}}] $name]
        }
      }
    }
  }
  close $file
  set file [open $work/reroute.txt w]
  puts $file [join [dict keys $reroute] "\n"]
  close $file
  set file [open $work/keepouts.txt w]
  puts $file [join $keepouts "\n"]
  close $file
  utl::info FLW 999 "[dict size $first] markers in the first tiling: $ours on nets routed again, $elsewhere elsewhere, $edges at tile edges only; [expr {[clock seconds] - $start}] s"
  local_peak
  if {$ours > 0} {
    puts "eco_local_route: $ours rule markers on nets routed again ($work/markers.txt)"
    exit 2
  }
  exit 0
}
