# ============================================================================
# layout_shapes.tcl   unit outlines for the layout picture
# ============================================================================

# Writes one line 'kind x0 y0 x1 y1' in um for the die, core, M9 straps,
# every cell by unit, and the centre fence if the block records one.
proc write_layout_shapes {block path} {
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set kinds {
    u_message_ingest ingest  u_config_registers ingest  g_bank bank
    u_eligibility_matrix matrix  g_pacer pacer  u_reference_ticker ticker
    u_matcher matcher  u_grant_packer packer  u_core_reset wrappers
    u_port_reset wrappers  u_ref_reset wrappers  u_tick_receiver wrappers
  }
  set skipped {TAPCELL* FILLER* DECAP*}

  set shapes [open $path w]
  foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
    puts $shapes [layout_box $kind $box $micron]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "M9"} {
          puts $shapes [layout_box strap $wire $micron]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set skip 0
    foreach pattern $skipped {
      if {[string match $pattern [$master getName]]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    if {[$master isBlock]} {
      set kind macro
    } else {
      set head [regsub {\\?\[.*} [lindex [split [$inst getName] /] 0] {}]
      set kind [expr {[dict exists $kinds $head] ? [dict get $kinds $head] : "top"}]
    }
    puts $shapes [layout_box $kind [$inst getBBox] $micron]
  }
  set fence [odb::dbStringProperty_find $block centre_fence]
  if {$fence ne "NULL"} {
    lassign [$fence getValue] x0 y0 x1 y1
    puts $shapes [format "fence %.3f %.3f %.3f %.3f" [expr {$x0 / $micron}] \
      [expr {$y0 / $micron}] [expr {$x1 / $micron}] [expr {$y1 / $micron}]]
  }
  close $shapes
}

proc layout_box {kind box micron} {
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $micron}] \
    [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}
