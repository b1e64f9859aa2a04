# LEF abstract of mmse

source flow/settings.tcl
set_thread_count 1

read_db $build_dir/final.odb

# Each layer in use is blocked over the whole outline, so the top's own
# wiring stays on M8 and M9, which carry its grid.
write_abstract_lef -bloat_occupied_layers $env(HANDOFF_DIR)/mmse.lef
