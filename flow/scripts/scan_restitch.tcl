# ============================================================================
# scan_restitch.tcl   chain order by clock tree leaf
# ============================================================================

# Chains were stitched by location before the tree existed, so most scan
# paths joined flip-flops on different leaves, and every such path took hold
# buffers (all 2,164 scan hold repairs of the first full run). Each chain
# keeps its flip-flops but visits them leaf by leaf, in the order in which
# its leaves first appear along the old chain.
set block [ord::get_db_block]

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffers left driving nothing are removed, back to the flip-flop
proc restitch_prune {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [restitch_driver $net]
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# ============================================================================
# Chains of the placed database
# ============================================================================

set chains {}
set map [open $::env(WORK_HOME)/scan_chains.txt r]
while {[gets $map line] >= 0} {
  if {[regexp {^chain (\d+) } $line]} {
    lappend chains {}
  } elseif {[regexp {^\s+\d+ \d+ (\S+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 940 "scan flip-flop $name is not in the database"
    }
    lset chains end [concat [lindex $chains end] [list $inst]]
  }
}
close $map
if {[llength $chains] != 17} {
  utl::error FLW 941 "[llength $chains] chains in the map, 17 expected"
}

# ============================================================================
# Order by leaf
# ============================================================================

set tree_map [open $::env(WORK_HOME)/scan_chains_tree.txt w]
puts $tree_map "# chain length inversions_at_scan_out"
puts $tree_map "# position inversions_from_scan_in flip_flop"

set changed 0
for {set chain 0} {$chain < 17} {incr chain} {
  set order [lindex $chains $chain]

  # A synchronizer's first stage moves together with its second stage
  set groups [dict create]
  set leaves {}
  for {set index 0} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    set items [list $inst]
    if {[string match *first_stage* [$inst getName]]} {
      incr index
      lappend items [lindex $order $index]
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $groups $leaf]} {
      lappend leaves $leaf
    }
    dict lappend groups $leaf {*}$items
  }
  set new_order {}
  foreach leaf $leaves {
    lappend new_order {*}[dict get $groups $leaf]
  }

  # The chain starts behind the buffer that port buffering put on the scan
  # input. Starting at the port itself left that buffer without a load, so
  # it was pruned and the reference chain's port drove its first flip-flop
  # bare in run full_3.
  set port_loads [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms]
  if {[llength $port_loads] != 1} {
    utl::error FLW 944 "scan_in\[$chain\] drives [llength $port_loads] pins, not one port buffer"
  }
  set port_buffer [[lindex $port_loads 0] getInst]
  if {![string match BUF* [[$port_buffer getMaster] getName]]} {
    utl::error FLW 946 "scan_in\[$chain\] drives [$port_buffer getName], not a port buffer"
  }
  set net [[$port_buffer findITerm Y] getNet]

  # Scan inputs take the previous flip-flop's QN net directly. The new net
  # is connected before the old one is pruned: pruned first, a buffer
  # between the port buffer and the first flip-flop took the port buffer
  # and its net with it, and the scan input was left on a destroyed net
  # (run drop_6).
  foreach inst $new_order {
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if {$old ne $net} {
      $scan_input disconnect
      $scan_input connect $net
      restitch_prune $old
      incr changed
    }
    set net [[$inst findITerm QN] getNet]
  }
  set gate [$block findInst "scan_out_gate_$chain"]
  set gate_input [$gate findITerm A]
  set old [$gate_input getNet]
  if {$old ne $net} {
    $gate_input disconnect
    $gate_input connect $net
    restitch_prune $old
  }

  set port_driver [[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
  if {$port_driver eq "NULL" || ![string match BUF* [[[$port_driver getInst] getMaster] getName]]} {
    utl::error FLW 945 "scan_out\[$chain\] is not driven by a port buffer"
  }

  set length [llength $new_order]
  puts $tree_map "chain $chain $length [expr {$length % 2}]"
  for {set position 0} {$position < $length} {incr position} {
    puts $tree_map "  $position [expr {$position % 2}] [[lindex $new_order $position] getName]"
  }
  utl::info FLW 942 "Scan chain $chain: $length flip-flops on [llength $leaves] leaves."
}
close $tree_map
utl::info FLW 943 "$changed scan inputs restitched."
