# ============================================================================
# write_views_sdc.tcl   port budget references of one mode and corner
# ============================================================================

# One corner a session, as for the timing models, so that each reference
# pin's arrival is that corner's alone.
set platform $::env(FLOW_HOME)/platforms/asap7
set name     $::env(VIEWS_NAME)
set out      $::env(VIEWS_OUT)
set corner   $::env(VIEWS_CORNER)
set mode     $::env(VIEWS_MODE)

# ============================================================================
# Libraries, layout and parasitics
# ============================================================================

source $::env(FLOW_SCRIPTS)/read_views_corner.tcl

# ============================================================================
# Constraints
# ============================================================================

# The project's SDC as sign-off reads it, with the sign-off helper choosing
# each clock's reference register after the tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

if {![array exists ::clock_arrival::chosen] || ![array size ::clock_arrival::chosen]} {
  error "$mode constraints chose no reference register"
}

# ============================================================================
# Reference arrivals
# ============================================================================

# The reference pin's rising clock arrival, early and late, with the SDC's
# derates, which is what an input or output delay against that pin adds
sta::worst_slack_cmd max
set budgets [open $out/logs/budgets_${mode}_$corner.txt w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin    $::clock_arrival::chosen($key)
  set clock  [lindex [split $key ,] 0]
  set vertex [lindex [$pin vertices] 0]
  set times  {}
  foreach side {min max} {
    set found {}
    dict for {edge time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} {
        lappend found $time
      }
    }
    if {[llength $found] != 1} {
      error "$clock at [get_full_name $pin]: [llength $found] $side arrivals"
    }
    lappend times [sta::time_sta_ui [lindex $found 0]]
  }
  puts $budgets [format "%s %s %.2f %.2f" $clock [get_full_name $pin] {*}$times]
}
close $budgets

