# Fill, supplies and the final views of mmse

source flow/settings.tcl
source flow/route_settings.tcl
set_thread_count $threads

read_db $build_dir/eco.odb

# Fill
filler_placement $filler_cells
global_connect
check_placement

# Supply pins
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are left unconnected"
}

# Results
# Fill and taps have no function, so the netlist leaves them out.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list {*}$filler_cells $tap_master] $build_dir/final.v
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/final.spef
