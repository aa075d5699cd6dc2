# ============================================================================
# pre_cts.tcl   clock wire estimate and register files off the tree
# ============================================================================

# Clock nets are routed on M5, whose resistance is far below the platform's
# default estimate for clock wires.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, balanced against the
# registers by delay buffers at the root. The register files' clock pins
# leave the net here and join the register tree's nearest leaf after it is
# built (post_cts.tcl).
set block [ord::get_db_block]
set ::regfile_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 930 "[$inst getName]/$pin has no clock net"
    }
    lappend ::regfile_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 931 "[llength $::regfile_clock_pins] register file clock pins taken off the tree."
