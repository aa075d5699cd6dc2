# ============================================================================
# pre_cts.tcl   clock wire estimate and register-file gates off the tree
# ============================================================================

# Clock nets are routed on M5, whose resistance is far below the platform's
# default estimate for clock wires.
set_wire_rc -clock -layer M5

# The tree builder puts clock gates on the macro tree, which it balances
# against the registers by delay buffers at the root. The gate ahead of
# each register-file clock pin leaves the net here and is hung on the
# register tree after it is built (post_cts.tcl).
set block [ord::get_db_block]
set ::regfile_gates {}
set regfile_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach pin {wclk rclk} {
    incr regfile_pins
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 930 "[$inst getName]/$pin has no clock net"
    }
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || [llength [$net getITerms]] != 2} {
      utl::error FLW 935 "[$inst getName]/$pin is not driven by a clock gate of its own"
    }
    set clock_pin [$gate findITerm CLK]
    set root [$clock_pin getNet]
    if {$root eq "NULL"} {
      utl::error FLW 936 "[$gate getName] has no clock net"
    }
    lappend ::regfile_gates [list [$gate getName] [$inst getName] $pin [$root getName]]
    $clock_pin disconnect
  }
}
utl::info FLW 931 "[llength $::regfile_gates] register-file clock gates taken off the tree, $regfile_pins pins."
