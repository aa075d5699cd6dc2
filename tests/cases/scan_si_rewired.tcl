# ============================================================================
# scan_si_rewired.tcl   chain 3 skips one flip-flop
# ============================================================================

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Next flip-flop on a scan path, through port and hold buffers. A QN can
# feed the logic through a buffer of its own as well, so every buffer is
# followed, breadth first.
proc next_flop {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set buffers {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SI"} {
          return [$iterm getInst]
        }
        if {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
          lappend buffers [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $buffers
  }
  return "NULL"
}

# Flip-flops of chain 3 in order, following SI from the scan input
set net [[$block findBTerm "scan_in\[3\]"] getNet]
set order {}
for {set position 0} {$position <= 100} {incr position} {
  set next [next_flop $net]
  if {$next eq "NULL"} {
    puts "CASE_ERROR chain 3 has no flip-flop at position $position"
    exit 1
  }
  lappend order $next
  set net [[$next findITerm QN] getNet]
}

# SI of position 100 moves to the output of position 98, so that position
# 99 leaves the chain
set scan_input [[lindex $order 100] findITerm SI]
$scan_input disconnect
$scan_input connect [[[lindex $order 98] findITerm QN] getNet]

puts "CASE rewired SI of [[lindex $order 100] getName]"
write_db $::env(CASE_OUT)
