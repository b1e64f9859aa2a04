# Detailed routing of mmse, then the router's checks and extraction

source flow/settings.tcl
source flow/route_settings.tcl
source flow/corners.tcl
set_thread_count $threads

read_db $build_dir/global_route.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Routes and checks
# The kit has no antenna rules, so check_antennas must find nothing; it
# still runs, so that a rule deck with them would be seen.
set route_report route
source flow/detailed_route.tcl
puts "Antenna violations: [check_antennas -report_file $build_dir/reports/antenna.rpt]"

# Results
# The database and the DEF go out before extraction, which drops the
# router's patches.
write_db $build_dir/route.odb
write_def $build_dir/route.def
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/route.spef
