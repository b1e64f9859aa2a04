# Synthesis of mmse: gatesyn tools/synth.tcl OUT_DIR RTL_FILES..

set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir
set_thread_count 8

# Libraries
# Slow corner, RVT and LVT only: SLVT is left to the final repair of the
# worst paths. The register file's view comes last, since the first file sets
# the time unit and its own is in ns.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# Cells kept out
# Every flop must have a scan twin for the swap after the floorplan, which
# DFFHQx4 and DFFLQx4 lack. The set/reset flop stays free, since the reset
# synchronizers need its asynchronous clear; nothing else in the RTL resets
# asynchronously. Scan flops and latches are not mapped at all, and the
# smallest sizes are barred to ease routing.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the checks against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
# Modules are kept for their names only: logic is optimised across their
# borders, and the flat netlist names every cell after its module's path,
# which the floorplan uses to size its columns.
read_rtl -top mmse $rtl_files
set_reset_inputs {rst_n apb_rst_n}
set_keep_hierarchy -all -across
link_design mmse
# The constraints are read without their timing through the reset
# synchronizer's clear arcs, which layout and sign-off keep. With it,
# synthesis built the APB counters' increment as a ripple chain 539 ps over
# the crossing's bound of one clk period (FLOW-040), and the 1228.8 MHz
# layout still missed that bound by 34.8 ps at SS after its ECO.
set sdc_in [open constraints/func.sdc]
set sdc_out [open $out_dir/func_synth.sdc w]
foreach line [split [read $sdc_in] \n] {
    if {[regexp {^set sta_preset_clear_arcs_enabled} $line]} continue
    puts $sdc_out $line
}
close $sdc_in
close $sdc_out
read_sdc -read_dir /opt/signoff $out_dir/func_synth.sdc

# Clock gates
# The lane clock gates are instantiated through clock_gate. One whose enable
# folds to a constant would otherwise be removed.
set_dont_touch [get_cells {gen_lane*.u_lane.u_clock_gate.u_icg}]

# Build
synthesize -stages $out_dir/synth_stages
write_netlist -flat -paths $out_dir/synth.v

# Reports
report_results
report_design_area
report_cell_usage -flat
report_wns
report_tns
report_checks -path_count 10 -format end
report_checks -path_count 3
