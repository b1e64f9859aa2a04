# Liberty model of mmse at one corner in one mode, from HANDOFF_CORNER and HANDOFF_MODE

source flow/settings.tcl
source flow/handoff/corner_libraries.tcl
set_thread_count 1
set mode $env(HANDOFF_MODE)
set handoff_dir $env(HANDOFF_DIR)

read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# Constraints
# The SDC is the mode's own less set_driving_cell, since the model would
# count the clock port's driver into every arc. The SPEF is read again after
# it because its port loads come later.
set ::clock_tree_built 1
read_sdc $handoff_dir/work/${mode}_model.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

write_timing_model -library_name mmse_${mode}_$corner -cell_name mmse $handoff_dir/mmse_${mode}_$corner.lib
