# Reset assertion paths of mmse at one corner: MMSE_CORNER (SS or FF),
# MMSE_LAYOUT, MMSE_SPEF, and MMSE_SDC (default constraints/func.sdc)

if {![info exists env(MMSE_BUILD)]} {
    set env(MMSE_BUILD) build/mmse
}
source flow/settings.tcl
source flow/route_settings.tcl
set_thread_count 4
set corner $env(MMSE_CORNER)
set layout $env(MMSE_LAYOUT)
set spef $env(MMSE_SPEF)
set sdc [expr {[info exists env(MMSE_SDC)] ? $env(MMSE_SDC) : "constraints/func.sdc"}]

proc fail {text} {
    puts "Reset paths: ERROR $text"
    exit 1
}
if {$corner ni {SS FF}} { fail "no corner $corner" }
foreach path [list $layout $spef $sdc] {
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
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Worst path of each kind
# The assertion crosses the synchronizer flops only through their clear
# arcs, so with those arcs off no path reaches in_ready and the check fails.
set kind [expr {$corner eq "SS" ? "max" : "min"}]
set status PASS
proc worst {name args} {
    set paths [find_timing_paths {*}$args -path_delay $::kind -sort_by_slack -group_path_count 1]
    if {![llength $paths]} { fail "no path for $name" }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint "the output port"
    catch { set endpoint [get_full_name [get_property $path endpoint]] }
    if {$slack < 0} { set ::status FAIL }
    puts [format "Reset paths %s: %-24s slack %+7.1f ps, endpoint %s" $::corner $name $slack $endpoint]
}
set gates [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
worst "rst_n to in_ready" -from [get_ports rst_n] -to [get_ports in_ready]
worst "rst_n to registers" -from [get_ports rst_n] -to [all_registers -data_pins]
worst "rst_n to clock gates" -from [get_ports rst_n] -to $gates
worst "apb_rst_n to apb_pready" -from [get_ports apb_rst_n] -to [get_ports apb_pready]
worst "apb_rst_n to registers" -from [get_ports apb_rst_n] -to [all_registers -data_pins]

# The path to in_ready cell by cell
if {$corner eq "SS"} {
    report_checks -from [get_ports rst_n] -to [get_ports in_ready] -path_delay max -fields {cap slew} -digits 1
}
puts "Reset paths $corner: $status"
if {$status ne "PASS"} { exit 1 }
