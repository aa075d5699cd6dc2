# ============================================================================
# clock_balance.tcl   delay ahead of early clock gates
# ============================================================================

# The tree builder balances the branches behind clock gates coarsely, and
# their flip-flops were the earliest sinks of the tree (289 ps against a
# mean of 313 ps in the first full run). Each gate whose flip-flops arrive
# more than half a buffer early on average gets buffers ahead of its clock
# pin, as long as its latest flip-flop stays no later than the latest free
# one. Without that bound, rounding to whole buffers made the delayed
# branches the latest sinks of the tree. Arrivals are the slow corner's on
# the placement estimate.
set block        [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set stage_delay  16.0
set most_stages  3

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock gate ahead of a clock net, or "" for the free tree
proc balance_gate {net} {
  global balance_gates
  set name [$net getName]
  if {[info exists balance_gates($name)]} {
    return $balance_gates($name)
  }
  set gate ""
  set driver [balance_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate $inst
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set gate [balance_gate [[$inst findITerm A] getNet]]
    }
  }
  set balance_gates($name) $gate
  return $gate
}

# ============================================================================
# Arrivals by gate
# ============================================================================

set free_sum   0.0
set free_count 0
set free_latest 0.0
set gated      [dict create]
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set gate [balance_gate [$iterm getNet]]
  if {$gate eq ""} {
    set free_sum [expr {$free_sum + $arrival}]
    set free_latest [expr {max($free_latest, $arrival)}]
    incr free_count
  } else {
    dict lappend gated [$gate getName] $arrival
  }
}
if {$free_count == 0} {
  utl::error FLW 950 "no free core_clk sink found"
}
set target [expr {$free_sum / $free_count}]

# ============================================================================
# Delay buffers
# ============================================================================

set inserted 0
set gates    0
dict for {gate_name arrivals} $gated {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set stages [expr {min($most_stages, int(floor(($target - $mean) / $stage_delay + 0.5)))}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  while {$stages > 0 && $latest + $stages * $stage_delay > $free_latest} {
    incr stages -1
  }
  if {$stages < 1} {
    continue
  }
  set gate [$block findInst $gate_name]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  lassign [$gate getLocation] x y
  $clock_pin disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    regsub -all {[^A-Za-z0-9]+} $gate_name _ name
    set buffer [odb::dbInst_create $block $delay_master "clock_delay_${name}_$stage"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_delayed_${name}_$stage"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    incr inserted
  }
  $clock_pin connect $net
  incr gates
}
global_connect
utl::info FLW 951 [format "Free sinks at %.1f ps on average, %d delay buffers ahead of %d clock gates." \
  $target $inserted $gates]
