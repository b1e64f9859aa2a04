# Timing of a stage at the slow and the fast corner, with propagated clocks: MMSE_STAGE, MMSE_MODE and MMSE_PARASITICS name them

source flow/settings.tcl
source flow/route_settings.tcl
source flow/corners.tcl
set_thread_count $threads

set stage $env(MMSE_STAGE)
set mode $env(MMSE_MODE)
set parasitics $env(MMSE_PARASITICS)
read_db $build_dir/$stage.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Parasitics
# They are loaded once before the SDC, so that its mean clock arrival sees
# the wires, and once after it, since its port loads come later.
proc load_parasitics {} {
    global parasitics build_dir stage
    switch $parasitics {
        placement { estimate_parasitics -placement }
        global_route { estimate_parasitics -global_routing }
        extracted {
            foreach corner {slow fast} {
                read_spef -corner $corner $build_dir/$stage.spef
            }
        }
        default { error "no parasitics called $parasitics" }
    }
}

load_parasitics
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
load_parasitics

# Summary
file mkdir $build_dir/reports
set report $build_dir/reports/${stage}_$mode.rpt
set summary [open $report w]
foreach corner {slow fast} {
    set line [format "Timing %s %s %s (%s): setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
        $stage $mode $corner $parasitics \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    puts $line
    puts $summary $line
}

# Register file clocks against the register mean
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    set offsets {}
    foreach pin [get_pins -hierarchical */rclk] {
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} { lappend offsets [expr {$arrival - $mean}] }
    }
    set line [format "Clock %s %s: clk register mean %.1f ps, register files %+.1f to %+.1f ps from it" $stage $corner $mean \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    puts $line
    puts $summary $line
}
close $summary

# Paths
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format end >> $report
    report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {fanout slew cap} -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format end >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 3 -fields {fanout slew cap} -digits 1 >> $report
}
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
