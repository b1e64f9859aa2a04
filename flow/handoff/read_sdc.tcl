# Read-back of a stand-alone SDC on the final netlist, then the port arcs in the func mode

source flow/handoff/kit_lefs.tcl
source flow/handoff/corner_libraries.tcl
set_thread_count 1
set mode $env(HANDOFF_MODE)
set handoff_dir $env(HANDOFF_DIR)

read_verilog $handoff_dir/mmse.v
link_design mmse

# Nothing else is sourced: the file must stand alone.
puts "Reading the stand-alone SDC"
read_sdc $handoff_dir/mmse_${mode}_$corner.sdc
puts "Read the stand-alone SDC"
read_spef $handoff_dir/mmse.spef

report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
puts [format "Stand-alone SDC %s %s: setup WNS %.2f ps, hold WNS %.2f ps" $mode $corner [worst_slack -max] [worst_slack -min]]

if {$mode eq "func"} {
    set env(HANDOFF_SIDE) flat
    source flow/handoff/arcs.tcl
}
