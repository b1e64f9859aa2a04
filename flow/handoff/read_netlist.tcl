# Read-back of the final netlist: linked against the kit's views in a fresh tool run

set env(HANDOFF_CORNER) TT
source flow/handoff/kit_lefs.tcl
source flow/handoff/corner_libraries.tcl
set_thread_count 1

read_verilog $env(HANDOFF_DIR)/mmse.v
link_design mmse

set scan_flops [llength [get_cells -filter "ref_name =~ SDF*"]]
puts [format "Netlist read: %s linked, %d instances, %d port bits, %d scan flops, %d register files" [[ord::get_db_block] getName] \
    [llength [get_cells *]] [llength [get_ports *]] $scan_flops [llength [get_cells -filter "ref_name == fakeregfile_128x64"]]]
