# ============================================================================
# regfile_clock_arrivals.tcl   register file clock pin arrivals, one corner
# ============================================================================

proc abort {message} {
  puts "regfile_clock_arrivals: FAIL $message"
  exit 1
}

proc readable {name} {
  if {![file isfile $name] || ![file readable $name]} {
    abort "missing input $name"
  }
  return $name
}

# ============================================================================
# Inputs
# ============================================================================

foreach name {ARRIVALS_DB ARRIVALS_OUT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort "$name is not set"
  }
}
set database [readable $::env(ARRIVALS_DB)]
set root     [file dirname [file dirname [file normalize [info script]]]]
set sdc      [readable [expr {[info exists ::env(ARRIVALS_SDC)] && $::env(ARRIVALS_SDC) ne ""
                              ? $::env(ARRIVALS_SDC) : "$root/constraints/credit_scheduler_func.sdc"}]]
set spef ""
if {[info exists ::env(ARRIVALS_SPEF)] && $::env(ARRIVALS_SPEF) ne ""} {
  set spef [readable $::env(ARRIVALS_SPEF)]
}
set corner SS
if {[info exists ::env(ARRIVALS_CORNER)] && $::env(ARRIVALS_CORNER) ne ""} {
  set corner $::env(ARRIVALS_CORNER)
}
if {$corner ni {SS FF}} {
  abort "corner $corner is neither SS nor FF"
}

# One corner per session, because with several corners loaded a pin's
# arrival mixes them. The register file has a typical view only.
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach flavour {LVT RVT SLVT} {
  foreach name [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                  OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib \
                  SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
    lappend libraries [readable $platform/lib/NLDM/asap7sc7p5t_$name]
  }
}
lappend libraries [readable $platform/lib/NLDM/fakeregfile_64x64.lib]

try {

  # ==========================================================================
  # Design, constraints and parasitics
  # ==========================================================================

  foreach library $libraries {
    read_liberty $library
  }
  read_db $database
  if {[ord::get_db_block] eq "NULL"} {
    abort "no block in $database"
  }

  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]

  if {$spef ne ""} {
    read_spef $spef
    set parasitics [file tail $spef]
  } else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate, clock wires on M5"
  }

  # ==========================================================================
  # Register file clock pins
  # ==========================================================================

  set rows {}
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    set clocks {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {![get_property $pin is_clock]} {
        continue
      }
      set name    [get_full_name $pin]
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        abort "$name has no arrival"
      }
      lappend clocks [get_name $pin]
      lappend rows [list $name $arrival]
    }
    if {[lsort $clocks] ne {rclk wclk}} {
      abort "[$inst getName] has clock pins {$clocks}, not rclk and wclk"
    }
  }
  if {$macros == 0} {
    abort "no register file in $database"
  }

} on error {message} {
  abort "stopped: $message"
}

# ============================================================================
# Table
# ============================================================================

set out [open $::env(ARRIVALS_OUT) w]
puts $out "# late rising arrival, $corner, $parasitics, [file normalize $database]"
puts $out "pin,arrival_ps"
foreach row [lsort -index 0 $rows] {
  puts $out [format "%s,%.2f" {*}$row]
}
close $out

set values [lmap row $rows {lindex $row 1}]
puts [format "regfile_clock_arrivals: PASS %d pins of %d register files, %s, %s, min %.1f max %.1f ps" \
        [llength $rows] $macros $corner $parasitics \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
