# Placement of mmse: global placement, scan chains, repair and legalization

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads

read_db $build_dir/floorplan.odb
read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Global placement
# A first pass with the pins free, then the pins of release 1.1, which the
# SoC's abstract holds, then the timing-driven pass. Release 1.1 placed them
# beside the cells that use them, under the floorplan's side, group and
# mirror constraints.
global_placement -skip_io -density $place_density

set tech [$db getTech]
set pin_file [open flow/frozen_pins.txt]
set frozen_pins 0
foreach line [split [read $pin_file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer_name x1 y1 x2 y2
    set term [$block findBTerm $name]
    if {$term eq "NULL" || $term eq ""} { error "frozen pin $name is no port of the design" }
    foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
    $pin setPlacementStatus PLACED
    incr frozen_pins
}
close $pin_file
set signal_ports 0
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} { incr signal_ports }
}
if {$frozen_pins != $signal_ports} { error "frozen pins: $frozen_pins of $signal_ports ports" }
puts "Frozen pins: $frozen_pins ports placed as in release 1.1"

global_placement -timing_driven -density $place_density
write_db $build_dir/global_place.odb

source flow/scan_stitch.tcl

# Port buffers
# Every port that switches meets a buffer before any logic, so that the
# block's ports see one known cell's load and drive at integration. Clock
# ports are left to the tree. Later repairs keep the buffers: they are
# marked dont_touch, which still lets repair buffer the nets behind them.
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# The assertion of rst_n reaches in_ready through the reset synchronizer with
# no register between the two ports, so their buffers take a faster flavour.
foreach port {rst_n in_ready} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        replace_cell [$iterm getInst] $reset_port_buffer_cell
    }
}

set port_buffers 0
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
    incr port_buffers
}
puts "Port buffers: $port_buffers"

# Repair and legalization
# Setup repair runs twice: the first pass stops early while the worst path is
# still far off, and the second closes what is then within reach.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement

source flow/spare_sites.tcl

# Column regions
# They only steer placement. Clock tree buffers and later repairs join no
# region and would find rows only outside all of them, so the column regions
# go once the cells are legal. The bus stages keep theirs.
foreach group [$block getGroups] {
    if {![string match column_* [$group getName]]} continue
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# Results
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build_dir/place.odb
write_def $build_dir/place.def
