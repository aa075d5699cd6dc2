# ============================================================================
# reset_ready_unreset.tcl   the request ready flip-flop loses its reset
# ============================================================================

read_db $::env(CASE_IN)
set block [ord::get_db_block]

set name {u_message_ingest/request_ready_q$_SDFF_PN0_}
set flop [$block findInst $name]
if {$flop eq "NULL"} {
  puts "CASE_ERROR no instance $name"
  exit 1
}

# D takes the flip-flop's own QN, so it toggles from an unknown state
set data [$flop findITerm D]
$data disconnect
$data connect [[$flop findITerm QN] getNet]

puts "CASE fed QN of $name back to D"
write_db $::env(CASE_OUT)
