# Global routing of mmse, with timing repair on the routes

source flow/settings.tcl
source flow/route_settings.tcl
source flow/corners.tcl
set_thread_count $threads

read_db $build_dir/cts.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

# Routes
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# Repair on the routes
# Each round reroutes the nets that it touched, and beside the macro stacks
# some of them come back much longer than the repair assumed. A second round
# repairs those; a third gained nothing more.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
foreach round {1 2} {
    global_route -start_incremental
    repair_design
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/congestion.rpt
    estimate_parasitics -global_routing
    puts [format "Global route repair %d: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $round \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}
check_placement

# Results
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $build_dir/global_route.odb
write_def $build_dir/global_route.def
