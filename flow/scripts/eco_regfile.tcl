# ============================================================================
# eco_regfile.tcl   register-file gate choice on extracted wires
# ============================================================================

# Each register-file clock pin is held to its release 1.0 arrival at the
# slow corner, from no later to 5 ps earlier, which the tree stage sets on
# the placement estimate (regfile_clock.tcl). On the extracted wires each
# gate then takes the strength and flavour of the DC family that falls
# least outside that window, then lies nearest the aim. They share one
# footprint and pin geometry, so the wires stay. The stage's extraction read the same arrivals on these pins as
# sign-off's in release 1.0. Returns the swaps as instance and master.
proc eco_regfile_gates {table_name aim strengths} {
  set block [ord::get_db_block]
  set db    [ord::get_db]

  set choices {}
  foreach strength $strengths {
    foreach flavour {SL L R} {
      set master [$db findMaster ICG${strength}_ASAP7_75t_$flavour]
      if {$master eq "NULL"} {
        eco_fail "no master ICG${strength}_ASAP7_75t_$flavour"
      }
      lappend choices $master
    }
  }

  set targets {}
  set table [open $table_name]
  foreach line [split [read $table] \n] {
    if {$line eq "" || [string match #* $line] || [string match pin,* $line]} {
      continue
    }
    lassign [split $line ,] name slow
    if {![string is double -strict $slow]} {
      eco_fail "unparsed line in $table_name: $line"
    }
    dict set targets $name $slow
  }
  close $table

  set swaps {}
  set pins 0
  set outside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
      continue
    }
    foreach pin_name {rclk wclk} {
      set key "[string map {\\ {}} [$inst getName]]/$pin_name"
      set pin [get_pins -quiet "[$inst getName]/$pin_name"]
      set driver [[[$inst findITerm $pin_name] getNet] getFirstOutput]
      if {![dict exists $targets $key] || $pin eq "" || $driver eq "NULL"} {
        eco_fail "no target, timing pin or driver for $key"
      }
      set gate [$driver getInst]
      set original [[$gate getMaster] getName]
      if {![string match ICG* $original]} {
        eco_fail "$key is driven by $original, not a clock gate"
      }
      set target [dict get $targets $key]

      set best ""
      foreach master $choices {
        $gate swapMaster $master
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value] || abs($value) > 1e6} {
          eco_fail "$key has no clock arrival"
        }
        set difference [expr {$value - $target}]
        set miss [expr {$difference > 0.0 ? $difference : max(0.0, -5.0 - $difference)}]
        set distance [expr {abs($difference + $aim)}]
        if {$best eq "" || $miss < [lindex $best 0] ||
            ($miss == [lindex $best 0] && $distance < [lindex $best 1])} {
          set best [list $miss $distance $master $value $difference]
        }
      }

      lassign $best miss distance master value difference
      $gate swapMaster $master
      incr pins
      if {$miss > 0.0} {
        incr outside
      }
      if {[$master getName] ne $original} {
        lappend swaps [list [$gate getName] [$master getName]]
      }
      utl::info FLW 987 [format "%s at %.1f ps against %.1f ps in release 1.0 (%+.1f), gate %s" \
        $key $value $target $difference [$master getName]]
    }
  }
  if {$pins != 32} {
    eco_fail "$pins register-file clock pins found, not 32"
  }
  utl::info FLW 988 "$outside of $pins register-file clock pins outside their window, [llength $swaps] gates to swap"
  return $swaps
}
