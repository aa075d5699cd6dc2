# ============================================================================
# check_floorplan.tcl   constraints, macros and supplies after placement
# ============================================================================

# FLOW_DB names the database and FLOW_MODE the sign-off mode whose SDC is
# read. The last line is CHECK PASS or CHECK FAIL.
set failures 0
proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL: $message"
}

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(FLOW_RESULTS)/$::env(FLOW_DB)

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

# ============================================================================
# Constraints
# ============================================================================

# Every message between the two markers comes from the SDC
set mode $::env(FLOW_MODE)
puts "== constraints of mode $mode"
source constraints/credit_scheduler_$mode.sdc
puts "== end of constraints"

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# which leaves the gated registers untimed in shift mode. Sign-off times
# them, so here the shift enable is held on the scan flip-flops alone and
# reaches the clock gates as a timed input.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
  set_input_delay 0 -clock core_clk [get_ports scan_en]
}

# Unconstrained endpoints, missing port delays, unclocked registers, loops
if {![check_setup -verbose]} {
  fail "check_setup in mode $mode"
}

# ============================================================================
# Macros
# ============================================================================

set die [$block getDieArea]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set m4_pitch [expr {round(0.048 * $micron)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is not upright ([$inst getOrient])"
  }
  if {[$box yMin] % $m4_pitch} {
    fail "macro $name has its M4 pins off the tracks"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  lassign [lindex $macros $first] name ax0 ay0 ax1 ay1
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    lassign [lindex $macros $second] other bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      fail "macros $name and $other overlap"
    }
  }
}
puts "[llength $macros] macros checked."

# ============================================================================
# Supplies
# ============================================================================

# The flow connects the supply pins of cells added after the grid only in
# its final step, so the rules stored with the grid are applied here first.
# Cells are not yet legal, so the grid is checked with the fixed cells.
global_connect

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_pins > 0} {
  fail "$open_pins supply pins are unconnected"
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  if {[catch {check_power_grid -net $net_name -floorplanning} result] || $result eq "0"} {
    fail "check_power_grid on $net_name: $result"
  }
}

if {$failures == 0} {
  puts "CHECK PASS $mode"
} else {
  puts "CHECK FAIL $mode ($failures)"
}
