# ============================================================================
# regfile_clock_cut.tcl   one register file pin off its clock net
# ============================================================================

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Write clock pin of the last register file by name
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
set regfile [$block findInst [lindex [lsort $names] end]]
set pin     [$regfile findITerm wclk]
set net     [$pin getNet]
if {$net eq "NULL"} {
  puts "CASE_ERROR [$regfile getName]/wclk has no net"
  exit 1
}
$pin disconnect

puts "CASE cut [$regfile getName]/wclk off [$net getName]"
write_db $::env(CASE_OUT)
