# ============================================================================
# eco_regfile.tcl   register-file clock choice on extracted wires
# ============================================================================

# Each register-file clock pin is held to its release 1.0 arrival: at the
# slow corner from no later to 5 ps earlier, and at the fast corner no
# later. The tree stage sets it on the placement estimate (regfile_clock.tcl).
# On the extracted wires each register file's clock buffer then takes one
# of the three flavours of its strength, and each of its two gates one of
# the strengths and flavours of the DC family. Buffers of one strength
# share a footprint and pin geometry, and so do the gates, so the wires
# stay. The stage's extraction read the same arrivals on these pins as
# sign-off's in release 1.0.
#
# The routing ECO stage times one corner a session, as sign-off does: the
# analysis pass writes the slow corner's arrivals of every choice
# (5_4_eco_regfile_slow.csv), and the register-file pass times the fast
# corner, chooses and adds the swaps to the stage's list.

# Register files with their clock pins, gates and buffer:
# {instance {pin gate timing_name} {pin gate timing_name} buffer}
proc eco_regfile_files {} {
  set block [ord::get_db_block]
  set files {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
      continue
    }
    set entry [list [$inst getName]]
    set buffer ""
    foreach pin_name {rclk wclk} {
      set key "[string map {\\ {}} [$inst getName]]/$pin_name"
      set driver [[[$inst findITerm $pin_name] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        eco_fail "no driver for $key"
      }
      set gate [$driver getInst]
      if {![string match ICG* [[$gate getMaster] getName]]} {
        eco_fail "$key is driven by [[$gate getMaster] getName], not a clock gate"
      }
      set feeder [[[$gate findITerm CLK] getNet] getFirstOutput]
      if {$feeder eq "NULL" || ![string match regfile_clock_buffer_* [[$feeder getInst] getName]]} {
        eco_fail "the gate of $key is not fed by a register-file clock buffer"
      }
      if {$buffer ne "" && $buffer ne [$feeder getInst]} {
        eco_fail "the two gates of [$inst getName] have different buffers"
      }
      set buffer [$feeder getInst]
      lappend entry [list $key $gate "[$inst getName]/$pin_name"]
    }
    lappend entry $buffer
    lappend files $entry
  }
  if {[llength $files] != 16} {
    eco_fail "[llength $files] register files found, not 16"
  }
  return $files
}

proc eco_regfile_masters {names} {
  set masters {}
  foreach name $names {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      eco_fail "no master $name"
    }
    lappend masters $master
  }
  return $masters
}

proc eco_regfile_gate_names {strengths} {
  set names {}
  foreach strength $strengths {
    foreach flavour {SL L R} {
      lappend names ICG${strength}_ASAP7_75t_$flavour
    }
  }
  return $names
}

proc eco_regfile_buffer_names {files} {
  set masters {}
  foreach file $files {
    set name [[[lindex $file 3] getMaster] getName]
    if {![regexp {^(BUFx\d+[a-z]*_ASAP7_75t_)(SL|L|R)$} $name -> stem]} {
      eco_fail "register-file clock buffer [[lindex $file 3] getName] is $name"
    }
    if {$stem ni $masters} {
      lappend masters $stem
    }
  }
  if {[llength $masters] != 1} {
    eco_fail "register-file clock buffers of more than one strength: $masters"
  }
  return [lmap flavour {SL L R} {string cat [lindex $masters 0] $flavour}]
}

# Arrival at every pin for every buffer flavour and gate choice, all files
# at once, as a list of rows {pin buffer gate arrival}. The masters found
# are put back. A placement estimate must be made again after the swaps,
# so the caller can name a command to run after each; extracted
# parasitics read from a file stay as they are.
proc eco_regfile_table {strengths {refresh ""}} {
  set files [eco_regfile_files]
  set originals {}
  foreach file $files {
    lappend originals [list [lindex $file 3] [[lindex $file 3] getMaster]]
    foreach pair [lrange $file 1 2] {
      lappend originals [list [lindex $pair 1] [[lindex $pair 1] getMaster]]
    }
  }
  set rows {}
  foreach buffer_master [eco_regfile_masters [eco_regfile_buffer_names $files]] {
    foreach file $files {
      [lindex $file 3] swapMaster $buffer_master
    }
    foreach gate_master [eco_regfile_masters [eco_regfile_gate_names $strengths]] {
      foreach file $files {
        foreach pair [lrange $file 1 2] {
          [lindex $pair 1] swapMaster $gate_master
        }
      }
      if {$refresh ne ""} {
        uplevel #0 $refresh
      }
      foreach file $files {
        foreach pair [lrange $file 1 2] {
          lassign $pair key gate timing_name
          set pin [get_pins -quiet $timing_name]
          if {$pin eq ""} {
            eco_fail "no timing pin $key"
          }
          set value [get_property $pin arrival_max_rise]
          if {![string is double -strict $value] || abs($value) > 1e6} {
            eco_fail "$key has no clock arrival"
          }
          lappend rows [list $key [$buffer_master getName] [$gate_master getName] $value]
        }
      }
    }
  }
  foreach entry $originals {
    [lindex $entry 0] swapMaster [lindex $entry 1]
  }
  if {$refresh ne ""} {
    uplevel #0 $refresh
  }
  if {[llength $rows] != 32 * 3 * 3 * [llength $strengths]} {
    eco_fail "[llength $rows] arrivals in the register-file table"
  }
  return $rows
}

proc eco_regfile_write {rows name} {
  set file [open $name w]
  puts $file "pin,buffer,gate,arrival_ps"
  foreach row $rows {
    lassign $row key buffer gate value
    puts $file [format "%s,%s,%s,%.3f" $key $buffer $gate $value]
  }
  close $file
}

proc eco_regfile_read {name} {
  if {![file readable $name]} {
    eco_fail "no register-file table $name"
  }
  set table {}
  set file [open $name]
  foreach line [split [read $file] \n] {
    if {$line eq "" || $line eq "pin,buffer,gate,arrival_ps"} {
      continue
    }
    lassign [split $line ,] key buffer gate value
    if {![string is double -strict $value]} {
      eco_fail "unparsed line in $name: $line"
    }
    dict set table "$key $buffer $gate" $value
  }
  close $file
  return $table
}

# Release 1.0's arrivals: pin -> {slow fast}, the slow one less an offset
# for a placement estimate
proc eco_regfile_targets {name {slow_offset 0.0}} {
  set targets {}
  set file [open $name]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line] || [string match pin,* $line]} {
      continue
    }
    lassign [split $line ,] key slow fast
    if {![string is double -strict $slow] || ![string is double -strict $fast]} {
      eco_fail "unparsed line in $name: $line"
    }
    dict set targets $key [list [expr {$slow - $slow_offset}] $fast]
  }
  close $file
  return $targets
}

# Ps outside the window (slow corner: no later, at most 5 ps earlier; fast
# corner: no later), each edge taken ::eco_regfile_guard ps inside, then
# distance from the aim at the slow corner. The routing ECO stage sets the
# guard: sign-off's extraction of the final database read two pins 0.14 and
# 0.19 ps later than that stage's extraction had, in the clean build of
# commit e2ea58e, where the choice had left them 0.1 ps inside the window.
# The fast corner is left out where its arrival is "".
if {![info exists ::eco_regfile_guard]} {
  set ::eco_regfile_guard 0.0
}

proc eco_regfile_score {slow fast target aim} {
  lassign $target slow_target fast_target
  set guard $::eco_regfile_guard
  set difference [expr {$slow - $slow_target}]
  set miss [expr {$difference > -$guard ? $difference + $guard : max(0.0, -5.0 + $guard - $difference)}]
  if {$fast ne ""} {
    set miss [expr {$miss + max(0.0, $fast - $fast_target + $guard)}]
  }
  return [list $miss [expr {abs($difference + $aim)}]]
}

# The choice from both corners' tables, or from the slow corner's alone
# where the fast table is "". Returns the swaps as instance and master.
proc eco_regfile_choose {slow_table fast_table targets_name aim strengths {slow_offset 0.0}} {
  set targets [eco_regfile_targets $targets_name $slow_offset]
  set files   [eco_regfile_files]
  set buffer_names [eco_regfile_buffer_names $files]
  set gate_names   [eco_regfile_gate_names $strengths]
  set swaps {}
  set outside 0
  foreach file $files {
    set best ""
    foreach buffer_name $buffer_names {
      set total_miss 0.0
      set total_distance 0.0
      set picks {}
      foreach pair [lrange $file 1 2] {
        lassign $pair key gate
        if {![dict exists $targets $key]} {
          eco_fail "no release 1.0 arrival for $key"
        }
        set pick ""
        foreach gate_name $gate_names {
          foreach table [list $slow_table $fast_table] {
            if {$table ne "" && ![dict exists $table "$key $buffer_name $gate_name"]} {
              eco_fail "no arrival of $key with $buffer_name and $gate_name"
            }
          }
          set slow [dict get $slow_table "$key $buffer_name $gate_name"]
          set fast [expr {$fast_table eq "" ? "" : [dict get $fast_table "$key $buffer_name $gate_name"]}]
          lassign [eco_regfile_score $slow $fast [dict get $targets $key] $aim] miss distance
          if {$pick eq "" || $miss < [lindex $pick 0] ||
              ($miss == [lindex $pick 0] && $distance < [lindex $pick 1])} {
            set pick [list $miss $distance $gate_name $slow $fast]
          }
        }
        set total_miss [expr {$total_miss + [lindex $pick 0]}]
        set total_distance [expr {$total_distance + [lindex $pick 1]}]
        lappend picks [list $key $gate {*}$pick]
      }
      if {$best eq "" || $total_miss < [lindex $best 0] ||
          ($total_miss == [lindex $best 0] && $total_distance < [lindex $best 1])} {
        set best [list $total_miss $total_distance $buffer_name $picks]
      }
    }
    lassign $best total_miss total_distance buffer_name picks
    set buffer [lindex $file 3]
    if {[[$buffer getMaster] getName] ne $buffer_name} {
      lappend swaps [list [$buffer getName] $buffer_name]
    }
    foreach pick $picks {
      lassign $pick key gate miss distance gate_name slow fast
      lassign [dict get $targets $key] slow_target fast_target
      if {$miss > 0.0} {
        incr outside
      }
      if {[[$gate getMaster] getName] ne $gate_name} {
        lappend swaps [list [$gate getName] $gate_name]
      }
      if {$fast eq ""} {
        utl::info FLW 987 [format "%s at %.1f ps slow (%+.1f against the target), %s and %s" \
          $key $slow [expr {$slow - $slow_target}] $buffer_name $gate_name]
      } else {
        utl::info FLW 987 [format "%s at %.1f ps slow (%+.1f), %.1f ps fast (%+.1f) against release 1.0, %s and %s" \
          $key $slow [expr {$slow - $slow_target}] $fast [expr {$fast - $fast_target}] $buffer_name $gate_name]
      }
    }
  }
  utl::info FLW 988 "$outside of 32 register-file clock pins outside their window, [llength $swaps] buffers and gates to swap"
  return $swaps
}
