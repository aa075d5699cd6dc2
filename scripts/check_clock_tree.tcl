# ============================================================================
# check_clock_tree.tcl   clock skew and insertion delay at the slow corner
# ============================================================================

set limits {
  core_clk {skew 40.0 insertion 300.0}
  ref_clk  {skew 40.0 insertion 300.0}
}
set listed 5

proc abort {message} {
  puts "check_clock_tree: FAIL $message"
  exit 1
}

proc readable {name} {
  if {![file isfile $name] || ![file readable $name]} {
    abort "missing input $name"
  }
  return $name
}

# Late arrival of the rising edge at a clock pin in ps, and the pin's net.
# It carries the constraints' 5% late derate and the clock port's driving
# cell, as the timer's own clock latency report does.
proc sink {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return {}
  }
  return [list $arrival [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
}

proc show {label entry} {
  lassign $entry arrival pin net
  puts [format "  %-9s %8.1f ps  %s  (%s)" $label $arrival $pin $net]
}

# ============================================================================
# Inputs
# ============================================================================

foreach name {CHECK_DB FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort "$name is not set"
  }
}
set database [readable $::env(CHECK_DB)]
set root     [file dirname [file dirname [file normalize [info script]]]]
set sdc      [readable [expr {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""
                              ? $::env(CHECK_SDC) : "$root/constraints/credit_scheduler_func.sdc"}]]
set spef ""
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef [readable $::env(CHECK_SPEF)]
}

# Slow corner only, because with several corners loaded a pin's arrival
# mixes them
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach flavour {LVT RVT SLVT} {
  foreach name [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                  OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib \
                  SIMPLE_${flavour}_SS_nldm_211120.lib.gz] {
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

  # The flow estimates clock wires on M5, so the check does the same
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
  # Sinks
  # ==========================================================================

  # The timer lists one clock pin of each register file among its registers,
  # so the register files' pins are taken from their liberty clock pins
  set regfile_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock]} {
          dict set regfile_pins [get_full_name $pin] $pin
        }
      }
    }
  }
  if {[dict size $regfile_pins] == 0} {
    abort "no register file clock pin in $database"
  }

  set problems {}
  set summary  {}
  foreach clock [dict keys $limits] {
    if {[get_clocks -quiet $clock] eq ""} {
      lappend problems "the constraints define no clock $clock"
      continue
    }
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      if {![dict exists $regfile_pins $name]} {
        dict set pins $name $pin
      }
    }
    set flops [dict size $pins]
    dict for {name pin} $regfile_pins {
      if {$clock in [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
        dict set pins $name $pin
      }
    }

    set sinks {}
    set missing 0
    foreach pin [dict values $pins] {
      set entry [sink $pin]
      if {$entry eq ""} {
        incr missing
      } else {
        lappend sinks $entry
      }
    }
    puts "$clock: $flops flip-flop and [expr {[dict size $pins] - $flops}] register file clock pins"
    if {$missing > 0} {
      lappend problems "$clock reaches $missing clock pins with no arrival"
    }
    if {[llength $sinks] == 0} {
      lappend problems "$clock has no sink"
      continue
    }

    # ========================================================================
    # Figures
    # ========================================================================

    set sinks     [lsort -real -index 0 $sinks]
    set earliest  [lindex $sinks 0 0]
    set latest    [lindex $sinks end 0]
    set total     0.0
    foreach entry $sinks {
      set total [expr {$total + [lindex $entry 0]}]
    }
    set mean      [expr {$total / [llength $sinks]}]
    set insertion $latest
    set skew      [expr {$latest - $earliest}]

    # The constraints' driving cell on the clock port delays every sink
    # alike, and the figure shows how much of the insertion delay it holds
    set drive {}
    foreach source [get_property [get_clocks $clock] sources] {
      foreach load [get_pins -of_objects [get_nets [get_full_name $source]]] {
        lappend drive [get_property $load arrival_max_rise]
      }
    }

    puts [format "  sinks %d, arrival min %.1f mean %.1f max %.1f ps, %.1f ps of it at the port's loads" \
            [llength $sinks] $earliest $mean $latest [tcl::mathfunc::min {*}$drive]]
    puts [format "  insertion delay %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
            $insertion [dict get $limits $clock insertion] $skew [dict get $limits $clock skew]]
    foreach entry [lreverse [lrange $sinks end-[expr {$listed - 1}] end]] {
      show latest $entry
    }
    foreach entry [lrange $sinks 0 [expr {$listed - 1}]] {
      show earliest $entry
    }

    if {$skew > [dict get $limits $clock skew]} {
      lappend problems [format "%s skew %.1f ps is above %.0f ps" $clock $skew [dict get $limits $clock skew]]
    }
    if {$insertion > [dict get $limits $clock insertion]} {
      lappend problems [format "%s insertion delay %.1f ps is above %.0f ps" \
                          $clock $insertion [dict get $limits $clock insertion]]
    }
    lappend summary [format "%s skew %.1f ps insertion %.1f ps over %d sinks" \
                       $clock $skew $insertion [llength $sinks]]
  }

  # The timer's own figure includes its derates and pessimism removal and
  # is not judged. Its -clocks option fails in this build, so every clock
  # is reported at once.
  puts "report_clock_skew, for information:"
  report_clock_skew -setup -digits 1

} on error {message} {
  abort "stopped: $message"
}

# ============================================================================
# Verdict
# ============================================================================

set figure "[join $summary {, }], slow corner, $parasitics, [file tail $database]"
foreach line $problems {
  puts "  $line"
}
if {[llength $problems] > 0} {
  puts "check_clock_tree: FAIL [join $problems {; }]; $figure"
  exit 1
}
puts "check_clock_tree: PASS $figure"
