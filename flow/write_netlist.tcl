# Netlist of a saved stage: MMSE_STAGE names it

source flow/settings.tcl
source flow/libraries.tcl

set stage $env(MMSE_STAGE)
read_db $build_dir/$stage.odb
write_verilog $build_dir/$stage.v
