# ============================================================================
# scan_replace.tcl   swap plain flip-flops for scan flip-flops
# ============================================================================

# scan_replace fails on this kit, so each DFFHQNx<n> becomes SDFHx<n> of the
# same flavour by hand. SDFH has only QN as well, so the functional netlist
# is unchanged. Flip-flops with an asynchronous reset have no scan twin and
# stay as they are.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "no scan twin for $master_name"
  }

  # The new cell takes over the old one's nets, then its name
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# Scan inputs stay open until the chains are stitched after placement
utl::info FLW 910 "Replaced $swapped flip-flops by scan flip-flops."
