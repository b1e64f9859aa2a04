# Clock tree of mmse, then repair at both corners and legalization

source flow/settings.tcl
source flow/route_settings.tcl
source flow/corners.tcl
set_thread_count $threads

read_db $build_dir/place.odb
read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Register file clock pins
# We take them off the clock net before the tree and hang them on the
# register tree once it is built, so that the tree builder does not balance
# the macros apart from the flops around them.
set macro_clock_terms {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {rclk wclk} {
        set term [$inst findITerm $pin]
        lappend macro_clock_terms $term
        $term disconnect
    }
}

# Tree
# Bounds on the tree's skew and slew are options of the layout tool's own,
# which the tool layer hands over in MMSE_TREE_OPTIONS.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$env(MMSE_TREE_OPTIONS)
report_cts

# Leaf nets of the free-running clock
# A leaf net drives register clock pins. The lane registers behind their
# clock gates are left out, since a macro must see every edge.
proc free_leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set master [[$term getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            lappend leaves {*}[free_leaf_nets [[[$term getInst] findITerm Y] getNet]]
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            set registers 1
        }
    }
    if {$registers} { lappend leaves $net }
    return $leaves
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}

set leaf_drivers {}
foreach net [free_leaf_nets [[$block findBTerm clk] getNet]] {
    set driver [net_driver $net]
    if {$driver ne ""} { lappend leaf_drivers $driver }
}
puts "Clock tree: [llength $leaf_drivers] leaf buffers on the free-running clk tree"

# Register files on the register tree
# Each macro gets a buffer of its own, driven from the net that feeds the
# leaf buffer nearest its clock pins, so that it is clocked with the flops of
# that leaf. The buffer stands just outside the macro's halo beside the pins:
# the two clock pins take 50 fF, which through a long wire would clock the
# macro late.
set buffer_master [$db findMaster $clock_macro_buffer]
set buffer_width [$buffer_master getWidth]
set halo [expr {round($macro_halo * $dbu)}]
foreach {read_term write_term} $macro_clock_terms {
    set macro [$read_term getInst]
    set pin_box [$read_term getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach driver $leaf_drivers {
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $driver
            set best $distance
        }
    }
    set macro_box [$macro getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set buffer_x [expr {[$macro_box xMin] - $halo - $buffer_width}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $halo}]
    }
    set name [string map {. _} [$macro getName]]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$name]
    set output [odb::dbNet_create $block clknet_macro_$name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    $read_term connect $output
    $write_term connect $output
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "Clock tree: %s fed beside %s, %.1f um from its clock pins" [$macro getName] [$nearest getName] [expr {$best / double($dbu)}]]
}
global_connect
detailed_placement

# Constraints again
# Port budgets count from the mean clock arrival at the registers, which the
# SDC finds only once the tree stands.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Results
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
