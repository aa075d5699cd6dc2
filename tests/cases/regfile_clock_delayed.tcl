# ============================================================================
# regfile_clock_delayed.tcl   one buffer ahead of one register file pin
# ============================================================================

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Read clock pin of the first register file by name
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend names [$inst getName]
  }
}
if {[llength $names] == 0} {
  puts "CASE_ERROR no fakeregfile_64x64 instance"
  exit 1
}
set regfile [$block findInst [lindex [lsort $names] 0]]
set pin     [$regfile findITerm rclk]
set net     [$pin getNet]
if {$net eq "NULL"} {
  puts "CASE_ERROR [$regfile getName]/rclk has no net"
  exit 1
}
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
if {$master eq "NULL"} {
  puts "CASE_ERROR no BUFx12_ASAP7_75t_SL master"
  exit 1
}

# The tree's own buffer sits on the pin, so that it adds a little cell delay
# and almost no wire, and leaves the skew within its limit
lassign [$pin getAvgXY] found x y
$pin disconnect
set buffer [odb::dbInst_create $block $master case_regfile_delay]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $net
set delayed [odb::dbNet_create $block case_regfile_delay_net]
$delayed setSigType CLOCK
[$buffer findITerm Y] connect $delayed
$pin connect $delayed

puts "CASE delayed [$regfile getName]/rclk behind a BUFx12 on [$net getName]"
write_db $::env(CASE_OUT)
