# Port arcs of the func model at one corner, instanced in a wrapper as a top would

source flow/handoff/corner_libraries.tcl
set handoff_dir $env(HANDOFF_DIR)
set_thread_count 1

read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $handoff_dir/mmse.lef
read_liberty $handoff_dir/mmse_func_$corner.lib
read_verilog $handoff_dir/work/mmse_wrapper.v
link_design mmse_wrapper
read_sdc $handoff_dir/mmse_func_$corner.sdc

set env(HANDOFF_SIDE) model
source flow/handoff/arcs.tcl
