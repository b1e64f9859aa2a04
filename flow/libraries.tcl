# Timing views: the kit's slow corner and the register file

foreach flavour $threshold_flavours {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/$macro_master.lib
