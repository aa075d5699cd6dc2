# ============================================================================
# clock_leaf_delayed.tcl   eight buffers in front of one core clock leaf
# ============================================================================

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set db    [ord::get_db]

# Leaf of the core register tree with the most sinks
set leaf   "NULL"
set loads  0
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_core_clk_regs [$net getName]]} {
    continue
  }
  set count [expr {[llength [$net getITerms]] - 1}]
  if {$count > $loads} {
    set leaf  $net
    set loads $count
  }
}
if {$leaf eq "NULL"} {
  puts "CASE_ERROR no leaf net of the core clock register tree"
  exit 1
}

set driver "NULL"
foreach iterm [$leaf getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
  puts "CASE_ERROR [$leaf getName] has no buffer driver"
  exit 1
}
set master [$db findMaster BUFx2_ASAP7_75t_R]
if {$master eq "NULL"} {
  puts "CASE_ERROR no BUFx2_ASAP7_75t_R master"
  exit 1
}

# The chain is placed on the leaf buffer, so that it adds cell delay and
# almost no wire
lassign [$driver getLocation] x y
set input [$driver findITerm A]
set net   [$input getNet]
$input disconnect
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block $master case_leaf_delay_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block case_leaf_delay_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$input connect $net

puts "CASE delayed [$leaf getName] ($loads sinks) behind 8 buffers in front of [$driver getName]"
write_db $::env(CASE_OUT)
