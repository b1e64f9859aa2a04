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

# Constraints on the routes
# Port budgets count from the register nearest the mean clock arrival, so
# the SDC is read again once the global routes price the tree. The first read
# serves the timing-driven routes.
estimate_parasitics -global_routing
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
lassign [at_mean_arrival clk] -> clock -> reference
puts "Port budget reference: [get_full_name $reference]"

# Input ports out of hold repair
# The global routes price the clock branch to the west edge far slower than
# extraction does, so the port paths look up to 57 ps harder here than at
# sign-off. Their hold is therefore dropped in this session only, and it is
# repaired by the clock tree stage on placement and by the ECO on extracted
# parasitics. Setup stays timed.
set_false_path -hold -from [all_inputs -no_clocks]
report_worst_slack -max
report_worst_slack -min

# Repair on the routes
# Each round reroutes the nets that it touched, and beside the macro stacks
# some of them come back much longer than the repair assumed. A second round
# repairs those; a third gained nothing more. Ends that meet the hold margin
# get no further padding, since the clock estimate of the global routes moves
# with every round.
foreach round {1 2} {
    global_route -start_incremental
    repair_design
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_missed_only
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
