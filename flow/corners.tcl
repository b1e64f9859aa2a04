# Timing views at the slow and the fast corner
# The register file has a typical view only, so both corners read it. Where
# the kit has two releases of a library, we take the older, which the slow
# corner has too.

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach flavour $threshold_flavours {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*]] 0]
        }
    }
    read_liberty -corner $corner $lib_dir/$macro_master.lib
}
