# Kit libraries of one sign-off corner, named by HANDOFF_CORNER (SS, TT or FF)
# Sign-off reads these releases of the kit's libraries. Every flavour is read,
# so that a final repair with SLVT cells needs no change here. The register
# file has a typical view only, which serves at every corner.

set corner $env(HANDOFF_CORNER)
set kit_lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty $kit_lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
    }
}
read_liberty $kit_lib_dir/fakeregfile_128x64.lib
