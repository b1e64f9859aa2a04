# Slack of the APB port-to-port arcs into the outputs that the release register changes, at one corner and mode:
# MMSE_CORNER (SS or FF), MMSE_MODE, MMSE_LAYOUT, MMSE_SPEF

if {![info exists env(MMSE_BUILD)]} {
    set env(MMSE_BUILD) build/mmse
}
source flow/settings.tcl
source flow/route_settings.tcl
set_thread_count 4
set corner $env(MMSE_CORNER)
set mode $env(MMSE_MODE)
set layout $env(MMSE_LAYOUT)
set spef $env(MMSE_SPEF)

proc fail {text} {
    puts "APB arcs: ERROR $text"
    exit 1
}
if {$corner ni {SS FF}} { fail "no corner $corner" }
foreach path [list $layout $spef constraints/$mode.sdc] {
    if {![file exists $path]} { fail "no $path" }
}

# One corner a session
foreach flavour {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
}
read_liberty $lib_dir/$macro_master.lib
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_SL_1x_220121a.lef $macro_master.lef] {
    read_lef $platform_dir/lef/$lef
}
read_def $layout
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Worst arc into each output, from any APB input
set kind [expr {$corner eq "SS" ? "max" : "min"}]
set inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*]}]
foreach output {apb_prdata[2] apb_prdata[8] apb_pslverr apb_prdata[0]} {
    set paths [find_timing_paths -path_delay $kind -from $inputs -to [get_ports $output] -sort_by_slack -group_path_count 1]
    if {![llength $paths]} { fail "no path to $output" }
    set path [lindex $paths 0]
    puts [format "APB arc %s %s %s: %.1f ps from %s" $mode $corner $output [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
}
