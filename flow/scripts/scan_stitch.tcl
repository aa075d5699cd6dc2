# ============================================================================
# scan_stitch.tcl   scan chains by location after global placement
# ============================================================================

# Chains 0 to 15 hold the core domain, balanced within one flip-flop, and
# chain 16 the reference domain. A synchronizer's first stage is always
# followed by its own second stage, so that its output feeds nothing else.

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Clock root port of a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ============================================================================
# Scan flip-flops by domain
# ============================================================================

set domains [dict create core_clk {} ref_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    utl::error FLW 920 "scan flip-flop [$inst getName] is clocked from '$root'"
  }
  dict lappend domains $root $inst
}

# Synchronizer stages by name: the first stage is chained as one item
# together with the second stage of the same synchronizer.
set first_stages [dict create]
set second_stages [dict create]
foreach inst [dict get $domains core_clk] {
  set name [$inst getName]
  if {[regexp {^(.*synchronizer)[./].*first_stage} $name -> owner]} {
    dict set first_stages $owner $inst
  } elseif {[regexp {^(.*synchronizer)[./].*data_out} $name -> owner]} {
    dict set second_stages $owner $inst
  }
}
if {[lsort [dict keys $first_stages]] ne [lsort [dict keys $second_stages]]} {
  utl::error FLW 921 "unmatched synchronizer stages: [dict keys $first_stages] / [dict keys $second_stages]"
}
set paired [dict create]
dict for {owner inst} $second_stages {
  dict set paired [$inst getName] 1
}

# Items: {x y inst ...}, one or two flip-flops each
proc chain_items {insts first_stages second_stages paired micron} {
  set items {}
  foreach inst $insts {
    set name [$inst getName]
    if {[dict exists $paired $name]} {
      continue
    }
    set members [list $inst]
    dict for {owner first} $first_stages {
      if {$first eq $inst} {
        lappend members [dict get $second_stages $owner]
      }
    }
    lassign [$inst getLocation] x y
    lappend items [concat [expr {$x / $micron}] [expr {$y / $micron}] $members]
  }
  return $items
}

# ============================================================================
# Chain order
# ============================================================================

# Core flip-flops are cut into 16 columns of equal length, west to east.
# Each chain runs north on the west half of its column and back south on
# the east half, so that both its ends lie near the south edge.
proc serpentine {items} {
  if {[llength $items] < 2} {
    return $items
  }
  set by_x [lsort -real -index 0 $items]
  set half [expr {[llength $by_x] / 2}]
  set up   [lsort -real -increasing -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 1 [lrange $by_x $half end]]
  return [concat $up $down]
}

set core_items [lsort -real -index 0 [chain_items [dict get $domains core_clk] \
  $first_stages $second_stages $paired $micron]]
set core_count [llength [dict get $domains core_clk]]
set chain_count 16
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$core_count / $chain_count + ($chain < $core_count % $chain_count ? 1 : 0)}]
  set taken {}
  set size 0
  set rest {}
  foreach item $core_items {
    set width [expr {[llength $item] - 2}]
    if {$size + $width <= $length} {
      lappend taken $item
      incr size $width
    } else {
      lappend rest $item
    }
  }
  if {$size != $length} {
    utl::error FLW 922 "chain $chain holds $size flip-flops, not $length"
  }
  set core_items $rest
  set order {}
  foreach item [serpentine $taken] {
    lappend order {*}[lrange $item 2 end]
  }
  lappend chains $order
}

set reference_order {}
foreach item [serpentine [chain_items [dict get $domains ref_clk] {} {} {} $micron]] {
  lappend reference_order {*}[lrange $item 2 end]
}
lappend chains $reference_order

# ============================================================================
# Stitching
# ============================================================================

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]__qn"]
    $iterm connect $net
  }
  return $net
}

set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set test_mode [[$block findBTerm test_mode] getNet]
if {$gate_master eq "NULL" || $test_mode eq "NULL"} {
  utl::error FLW 924 "no AND2x2_ASAP7_75t_L master or test_mode net"
}

set map [open $::env(WORK_HOME)/scan_chains.txt w]
puts $map "# chain length inversions_at_scan_out"
puts $map "# position inversions_from_scan_in flip_flop"

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }

  # The scan output loses its tie cell and takes the last flip-flop through
  # an AND with test_mode, so that it stays low in functional mode instead
  # of showing register contents that are unknown until first written.
  set last [lindex $order end]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  lassign [$last getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode
  set net [odb::dbNet_create $block "scan_out_$chain"]
  [$gate findITerm Y] connect $net

  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net

  set length [llength $order]
  puts $map "chain $chain $length [expr {$length % 2}]"
  for {set position 0} {$position < $length} {incr position} {
    puts $map "  $position [expr {$position % 2}] [[lindex $order $position] getName]"
  }
  utl::info FLW 923 "Scan chain $chain: $length flip-flops."
}
close $map
global_connect
