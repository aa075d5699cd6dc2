# ============================================================================
# read_views_corner.tcl   libraries, layout and parasitics at one corner
# ============================================================================

source $::env(FLOW_SCRIPTS)/read_views_libraries.tcl

read_db $::env(VIEWS_RESULTS)/6_final.odb
read_spef $out/${name}_$corner.spef

# Drivers without a load (clock tree load cells, unread record bits) carry
# no wire, so only a driver with loads must be annotated
with_output_to_variable report {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {^Found [0-9]+ unannotated drivers} $report]} {
  error "no parasitic annotation report for $name"
}

set block [ord::get_db_block]
set missing 0
foreach line [lrange [split $report \n] 1 end] {
  set driver [string trim $line]
  if {$driver eq "" || [string match Found* $driver]} continue
  set term [$block findBTerm $driver]
  if {$term eq "NULL"} {
    set term [$block findITerm $driver]
  }
  if {$term eq "NULL"} {
    error "unannotated driver $driver not found"
  }
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set loads [lsearch -all -exact [lmap load [$net getITerms] { $load getIoType }] INPUT]
  set ports [lsearch -all -exact [lmap port [$net getBTerms] { $port getIoType }] OUTPUT]
  if {[llength $loads] || [llength $ports]} {
    puts "unannotated driver $driver"
    incr missing
  }
}
if {$missing} {
  error "$missing loaded drivers of $name have no parasitics"
}
