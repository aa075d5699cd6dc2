# ============================================================================
# report_units.tcl   cell count and area by unit
# ============================================================================

# FLOW_DB names a database of the results folder, FLOW_TABLE the table
# written to the summary folder.
read_db $::env(FLOW_RESULTS)/$::env(FLOW_DB)
set block [ord::get_db_block]

# Units of the architecture, by the first part of the instance path, with
# the planned cells at UPDATE_QUEUE_DEPTH = 8
set units {
  {ingest    {u_message_ingest u_config_registers}  3000}
  {bank      {g_bank*}                              22400}
  {matrix    {u_eligibility_matrix}                 2500}
  {pacer     {g_pacer*}                             4480}
  {ticker    {u_reference_ticker}                   40}
  {matcher   {u_matcher}                            11000}
  {packer    {u_grant_packer}                       4000}
  {wrappers  {u_core_reset u_ref_reset u_tick_receiver} 300}
}

set counts [dict create]
set areas  [dict create]
set flops  [dict create]
set parts  [dict create]
set macros 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
    incr physical
    continue
  }
  set head [lindex [split [$inst getName] /] 0]
  set unit top
  foreach entry $units {
    foreach pattern [lindex $entry 1] {
      if {[string match $pattern $head]} {
        set unit [lindex $entry 0]
      }
    }
  }
  dict incr counts $unit
  if {[[$inst getMaster] isSequential]} {
    dict incr flops $unit
  }

  # Second level of the larger units, summed over their instances
  if {$unit in {bank matcher packer ingest}} {
    set path [split [string map {\\ {}} [$inst getName]] /]
    set part [expr {[llength $path] > 2 ? [lindex $path 1] : "(own)"}]
    regsub {\[\d+\]} $part {[*]} part
    dict incr parts "$unit $part"
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] + $area : $area}]
}

set table [open $::env(FLOW_SUMMARY)/$::env(FLOW_TABLE) w]
set total 0
set total_area 0.0
set line [format "%-10s %8s %8s %10s %8s" unit cells planned area_um2 flops]
puts $line
puts $table $line
foreach entry [concat $units {{top {} 0}}] {
  lassign $entry unit patterns planned
  set count [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : 0}]
  set area  [expr {[dict exists $areas $unit] ? [dict get $areas $unit] : 0.0}]
  incr total $count
  set total_area [expr {$total_area + $area}]
  set flop_count [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
  set line [format "%-10s %8d %8d %10.1f %8d" $unit $count $planned $area $flop_count]
  puts $line
  puts $table $line
}
set line [format "%-10s %8d %8d %10.1f" total $total 47720 $total_area]
puts $line
puts $table $line
set line [format "macros %d, taps and fill %d" $macros $physical]
puts $line
puts $table $line
foreach key [lsort [dict keys $parts]] {
  set line [format "  %-40s %8d" $key [dict get $parts $key]]
  puts $line
  puts $table $line
}
close $table
