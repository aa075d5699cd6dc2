# ============================================================================
# check_clock_tree.tcl   clock tree skew, insertion and register file window
# ============================================================================

set limits {
  core_clk {skew 40.0 insertion 300.0}
  ref_clk  {skew 40.0 insertion 300.0}
}
set listed 5
set window_early 5.0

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

proc gate_master {name} {
  return [string match ICG* $name]
}

# Cells of the clock network from a root net: buffers and inverters are
# counted, clock gates listed, and each register file pin reached is given
# the nearest gate ahead of it
proc walk_tree {root} {
  set buffers 0
  set gates   {}
  set behind  {}
  set seen    {}
  set queue   [list [list $root ""]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net gate
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        dict set behind [$inst getName]/[[$iterm getMTerm] getName] $gate
        continue
      }
      set next $gate
      if {[gate_master $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        dict set gates [$inst getName] $master
        set next [$inst getName]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        incr buffers
      } else {
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $next]
        }
      }
    }
  }
  return [list $buffers $gates $behind]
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
set corner SS
if {[info exists ::env(CHECK_CORNER)] && $::env(CHECK_CORNER) ne ""} {
  set corner $::env(CHECK_CORNER)
}
if {$corner ni {SS FF}} {
  abort "corner $corner is neither SS nor FF"
}

# Release 1.0's register file clock arrivals, one column a corner
set release {}
set release_table ""
if {[info exists ::env(CHECK_ARRIVALS)] && $::env(CHECK_ARRIVALS) ne ""} {
  set release_table [readable $::env(CHECK_ARRIVALS)]
  set handle [open $release_table]
  set lines  [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set header ""
  set number 0
  foreach line $lines {
    incr number
    if {[string match "#*" $line]} {
      continue
    }
    if {$header eq ""} {
      set header $line
      if {$header ne "pin,ss_ps,ff_ps"} {
        abort "$release_table line $number is not the header pin,ss_ps,ff_ps"
      }
      continue
    }
    set fields [split $line ,]
    lassign $fields pin slow fast
    if {[llength $fields] != 3 || $pin eq "" || ![string is double -strict $slow]
        || ![string is double -strict $fast] || [dict exists $release $pin]} {
      abort "unparsed line $number of $release_table: $line"
    }
    dict set release $pin [expr {$corner eq "SS" ? $slow : $fast}]
  }
  if {[dict size $release] == 0} {
    abort "no pin in $release_table"
  }
}

# One corner only, because with several corners loaded a pin's arrival
# mixes them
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
  set gated    {}
  foreach clock [dict keys $limits] {
    if {[get_clocks -quiet $clock] eq ""} {
      lappend problems "the constraints define no clock $clock"
      continue
    }
    # A clock gate's latch is no sink of the tree. The kit's gates are
    # not edge-triggered registers, so none is expected here.
    set pins {}
    set gate_clocks 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      if {[gate_master [[[$pin instance] cell] name]]} {
        incr gate_clocks
      } elseif {![dict exists $regfile_pins $name]} {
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
    puts "  clock gate clock pins among the timer's registers, left out of the sinks: $gate_clocks"
    if {$missing > 0} {
      lappend problems "$clock reaches $missing clock pins with no arrival"
    }
    if {[llength $sinks] == 0} {
      lappend problems "$clock has no sink"
      continue
    }

    # ========================================================================
    # Tree cells
    # ========================================================================

    set buffers 0
    set gates   {}
    foreach source [get_property [get_clocks $clock] sources] {
      set port [[ord::get_db_block] findBTerm [get_full_name $source]]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        continue
      }
      lassign [walk_tree [$port getNet]] count found behind
      incr buffers $count
      set gates  [dict merge $gates $found]
      set gated  [dict merge $gated $behind]
    }
    set masters {}
    dict for {inst master} $gates {
      dict incr masters $master
    }
    set kinds [lmap master [lsort [dict keys $masters]] {format "%d %s" [dict get $masters $master] $master}]
    puts [format "  tree cells: %d buffers and inverters, %d clock gates%s" $buffers [dict size $gates] \
            [expr {[dict size $gates] > 0 ? " ([join $kinds {, }])" : ""}]]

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

  # ==========================================================================
  # Register file clock pins
  # ==========================================================================

  # Each pin against release 1.0 at this corner: never later, and at the
  # slow corner never more than window_early earlier. Figures are rounded
  # as the table is, so that a database judged against its own table
  # differs by exactly zero.
  set behind 0
  set rows   {}
  dict for {name pin} $regfile_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set key   [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set gate  [expr {[dict exists $gated $key] ? [dict get $gated $key] : "(not reached)"}]
    if {$gate eq ""} {
      set gate "(no gate)"
    } elseif {$gate ne "(not reached)"} {
      set gate [string map {\\ {}} $gate]
      incr behind
    }
    lappend rows [list $name $pin $gate]
  }
  puts "register file clock pins: [dict size $regfile_pins], behind a clock gate: $behind"
  if {$release_table eq ""} {
    puts "  window against release 1.0 not judged: CHECK_ARRIVALS is not set"
    foreach row [lsort -index 0 $rows] {
      lassign $row name pin gate
      set entry [sink $pin]
      puts [format "  %-58s %8s ps  %s" $name [expr {$entry eq "" ? "none" : [format %.2f [lindex $entry 0]]}] $gate]
    }
  } else {
    puts [format "  window against %s at %s: later fails%s" [file tail $release_table] $corner \
            [expr {$corner eq "SS" ? [format ", more than %.1f ps earlier fails" $window_early] : ""}]]
    puts [format "  %-58s %8s %8s %8s  %s" pin "ps" "1.0 ps" "diff ps" gate]
    foreach row [lsort -index 0 $rows] {
      lassign $row name pin gate
      set entry [sink $pin]
      if {$entry eq ""} {
        puts [format "  %-58s %8s %8s %8s  %s" $name none - - $gate]
        lappend problems "$name has no arrival"
        continue
      }
      set figure [format %.2f [lindex $entry 0]]
      if {![dict exists $release $name]} {
        puts [format "  %-58s %8s %8s %8s  %s" $name $figure none - $gate]
        lappend problems "$name has no release 1.0 figure in [file tail $release_table]"
        continue
      }
      set reference  [dict get $release $name]
      set difference [expr {round(($figure - $reference) * 100.0) / 100.0}]
      puts [format "  %-58s %8s %8.2f %+8.2f  %s" $name $figure $reference $difference $gate]
      if {$difference > 0.0} {
        lappend problems [format "%s arrives %.2f ps later than at release 1.0 at %s" $name $difference $corner]
      } elseif {$corner eq "SS" && -$difference > $window_early} {
        lappend problems [format "%s arrives %.2f ps earlier than at release 1.0 at SS, more than %.1f ps" \
                            $name [expr {-$difference}] $window_early]
      }
    }
    foreach name [lsort [dict keys $release]] {
      if {![dict exists $regfile_pins $name]} {
        lappend problems "$name of [file tail $release_table] is no register file clock pin of the database"
      }
    }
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

set figure "[join $summary {, }], $corner corner, $parasitics, [file tail $database]"
if {$release_table ne ""} {
  append figure ", register file pins against [file tail $release_table]"
}
foreach line $problems {
  puts "  $line"
}
if {[llength $problems] > 0} {
  puts "check_clock_tree: FAIL [join $problems {; }]; $figure"
  exit 1
}
puts "check_clock_tree: PASS $figure"
