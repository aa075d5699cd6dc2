# ============================================================================
# write_views_timing.tcl   Liberty timing model at one corner
# ============================================================================

# One corner a session. With several corners loaded, the fast model gets
# the slow corner's clock-to-output, which hides hold misses at the top.
set platform $::env(FLOW_HOME)/platforms/asap7
set name     $::env(VIEWS_NAME)
set out      $::env(VIEWS_OUT)
set corner   $::env(VIEWS_CORNER)

# ============================================================================
# Libraries, layout and parasitics
# ============================================================================

# The register file has one typical view, which serves at every corner
foreach flavour {RVT LVT SLVT} {
  foreach library [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                     OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib \
                     SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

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

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "clock [get_name $clock] is not propagated"
  }
}

# ============================================================================
# Model
# ============================================================================

# The cell keeps the block's own name whatever the revision's file name
write_timing_model -library_name ${name}_$corner -cell_name [$block getName] $out/${name}_$corner.lib.raw
