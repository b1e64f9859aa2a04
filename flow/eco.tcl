# Repair round on the routed database of mmse, with extracted parasitics

source flow/settings.tcl
source flow/route_settings.tcl
source flow/corners.tcl
set_thread_count $threads

read_db $build_dir/route.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# Parasitics and constraints
# The SPEF goes in for each corner, and again after the SDC, whose port
# loads come later.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route.spef
}
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route.spef
}
puts [format "ECO start: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Repair
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
detailed_placement
check_placement
global_route -end_incremental

# Routes of the changed nets
set route_report eco
source flow/detailed_route.tcl
puts "Antenna violations: [check_antennas -report_file $build_dir/reports/eco_antenna.rpt]"

# Results
write_db $build_dir/eco.odb
write_def $build_dir/eco.def
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/eco.spef
