# ============================================================================
# write_pins.tcl   pin placement of a finished database
# ============================================================================

# Writes a place_pin command for every signal pin of FLOW_DB into PINS_FILE.
# The priority drop places its pins from the base revision's file, since its
# outline, pins and pin order are frozen. The supply pins are left to the
# power grid.
read_db $::env(FLOW_DB)
set raw $::env(PINS_FILE).raw
write_pin_placement $raw

set pins [open $::env(PINS_FILE) w]
puts $pins "# [string repeat = 76]"
puts $pins "# [file tail $::env(PINS_FILE)]   pins of the base revision's final database"
puts $pins "# [string repeat = 76]"
puts $pins ""
puts $pins "# Written by flow/scripts/write_pins.tcl from [file tail $::env(FLOW_DB)] (make -f eco/drop.mk drop-pins)."
set count 0
set file [open $raw]
foreach line [split [read $file] "\n"] {
  if {[regexp {^place_pin -pin_name (VDD|VSS) } $line]} {
    continue
  }
  if {[string match "place_pin *" $line]} {
    incr count
  }
  if {$line ne ""} {
    puts $pins $line
  }
}
close $file
close $pins
file delete $raw
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$count != $ports} {
  puts "write_pins: FAIL $count pins written for $ports ports"
  exit 1
}
puts "write_pins: $count pins written to $::env(PINS_FILE)"
