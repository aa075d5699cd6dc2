# ============================================================================
# read_views_libraries.tcl   kit and register file Liberty at one corner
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
