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

# Register file clock gates
# Each clock pin of a register file has a clock gate of its own. We take the
# gates off the clock net before the tree and hang them on the register tree
# once it is built, so that the tree builder does not balance the macros
# apart from the flops around them.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {rclk wclk} {
        set term [$inst findITerm $pin]
        set gate ""
        foreach net_term [[$term getNet] getITerms] {
            if {[$net_term isOutputSignal]} { set gate [$net_term getInst] }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "[$inst getName]/$pin is not driven by a clock gate"
        }
        lappend macro_gates $term $gate
        [$gate findITerm CLK] disconnect
    }
}

# Tree
# Bounds on the tree's skew and slew are options of the layout tool's own,
# which the tool layer hands over in MMSE_TREE_OPTIONS.
set tree_options $env(MMSE_TREE_OPTIONS)
if {$clock_cluster_diameter ne ""} {
    lappend tree_options -sink_clustering_max_diameter $clock_cluster_diameter
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options
report_cts

# Leaf nets of the free-running clock
# A leaf net drives register clock pins. The lane registers behind their
# clock gates are left out, since the register-file gates need the free clock.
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

# Register file clocks beside their macros
# Each macro gets a clock buffer of its own that drives its two gates, so
# that a tree net carries one short branch for each macro it clocks. Buffer
# and gates stand just outside the macro's halo beside the clock pins. The
# gates are sized up, since a clock pin takes 25 fF. The buffer first takes
# its clock from the net that feeds the leaf buffer nearest the pins.
set buffer_master [$db findMaster $clock_macro_buffer]
set gate_master [$db findMaster $clock_macro_gate]
set halo [expr {round($macro_halo * $dbu)}]
set macro_buffers {}
foreach {read_term read_gate write_term write_gate} $macro_gates {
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
    set west [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x}]
    set name [string map {. _} [$macro getName]]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$name]
    set output [odb::dbNet_create $block clknet_macro_$name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    foreach cell [list $buffer $read_gate $write_gate] term [list $read_term $read_term $write_term] {
        if {$cell ne $buffer} {
            $cell swapMaster $gate_master
            [$cell findITerm CLK] connect $output
            [$term getNet] setSigType CLOCK
        }
        set width [[$cell getMaster] getWidth]
        set box [$term getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$cell eq $buffer} { set y [expr {$y - [$buffer_master getHeight]}] }
        set x [expr {$west ? [$macro_box xMin] - $halo - $width : [$macro_box xMax] + $halo}]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    lappend macro_buffers $buffer $read_term $write_term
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

# Register file buffers on the register tree
# A gate is slower than a leaf buffer, so on the leaf's own input net the
# macro would be clocked after the flops around it and need more hold on its
# 144 inputs. Each macro buffer therefore moves to the net of the
# free-running tree within reach whose arrival clocks the macro closest to a
# little before the register mean at the slow corner. A net takes two macro
# buffers at most, so that no tree net is loaded much beyond what the tree
# builder sized it for. Below a lane gate the clock stops while the lane is
# idle, so those nets never qualify.
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    error "no clk arrival at [get_full_name $pin]"
}

proc free_tree_buffers {net} {
    set buffers {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && ![string match clkbuf_macro_* [$inst getName]]} {
            lappend buffers $inst {*}[free_tree_buffers [[$inst findITerm Y] getNet]]
        }
    }
    return $buffers
}

# A buffer moves to the tap whose arrival, plus the delay from the buffer's
# input to its sink seen on the present tap, lands the sink closest to its
# target. Two rounds, since a new tap brings its own wire.
proc retap {buffer sink_pin target} {
    global taps taken reach taps_per_net
    set delay [expr {[clock_arrival $sink_pin] - [clock_arrival [get_pins [$buffer getName]/A]]}]
    lassign [$buffer getLocation] buffer_x buffer_y
    set choice ""
    set best 0
    foreach {net arrival location} $taps {
        if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $taps_per_net} continue
        lassign $location x y
        if {abs($x - $buffer_x) + abs($y - $buffer_y) > $reach} continue
        set miss [expr {abs($arrival + $delay - $target)}]
        if {$choice eq "" || $miss < $best} {
            set choice $net
            set best $miss
        }
    }
    if {$choice eq ""} {
        puts "Clock tree: no free tree net within reach of [$buffer getName], which stays where it is"
        return
    }
    dict incr taken [$choice getName]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $choice
}

set mean [mean_clock_arrival clk slow]
set reach [expr {round($macro_tap_reach * $dbu)}]
foreach round {1 2} {
    set taps {}
    foreach inst [free_tree_buffers [[$block findBTerm clk] getNet]] {
        lappend taps [[$inst findITerm A] getNet] [clock_arrival [get_pins [$inst getName]/A]] [$inst getLocation]
    }
    set taken [dict create]
    foreach {buffer read_term write_term} $macro_buffers {
        set macro_pin [get_pins [[$read_term getInst] getName]/[[$read_term getMTerm] getName]]
        retap $buffer $macro_pin [expr {$mean - $macro_clock_lead}]
    }
    estimate_parasitics -placement
}
foreach {buffer read_term write_term} $macro_buffers {
    foreach term [list $read_term $write_term] {
        set macro_pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        puts [format "Clock tree: %s on %s, %+.1f ps from the register mean" [get_full_name $macro_pin] \
            [[[$buffer findITerm A] getNet] getName] [expr {[clock_arrival $macro_pin] - $mean}]]
    }
}

# Lane clock gates
# The builder balances the gated lane subtrees against the free-running tree
# coarsely. In the grade the lanes' registers, four fifths of all, came about
# 18 ps before the free-running registers once the tree stood, and after
# routing the register mean that they set lay up to 34 ps before the port
# registers. Where lane_gate_buffer names a cell, each lane gate whose
# registers come more than lane_gate_window before the free-running ones
# takes that buffer in front of its clock pin.
if {$lane_gate_buffer ne ""} {
    proc mean_arrival {pins} {
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        }
        return [expr {$sum / [llength $pins]}]
    }
    set free_pins {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        if {![string match gen_lane* [get_full_name $pin]]} { lappend free_pins $pin }
    }
    set free_mean [mean_arrival $free_pins]
    set lane_master [$db findMaster $lane_gate_buffer]
    set lane_gates {}
    foreach gate [get_cells {gen_lane*.u_lane.u_clock_gate.u_icg}] {
        set lane [lindex [split [get_full_name $gate] .] 0]
        set pins [get_pins -of_objects [get_cells -filter "is_sequential" $lane.*] -filter "is_clock"]
        set lead [expr {$free_mean - [mean_arrival $pins]}]
        lappend lane_gates $gate $pins
        if {$lead <= $lane_gate_window} continue
        set inst [$block findInst [get_full_name $gate]]
        set name [string map {[ _ ] _ . _} $lane]
        set buffer [odb::dbInst_create $block $lane_master clkbuf_gate_$name]
        set output [odb::dbNet_create $block clknet_gate_$name]
        $output setSigType CLOCK
        set clock_term [$inst findITerm CLK]
        set input [$clock_term getNet]
        $clock_term disconnect
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        $clock_term connect $output
        lassign [$inst getLocation] x y
        $buffer setLocation [expr {$x - [$lane_master getWidth]}] $y
        $buffer setPlacementStatus PLACED
        puts [format "Clock tree: %s %.1f ps before the free-running registers, behind %s" $lane $lead [$buffer getName]]
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set free_mean [mean_arrival $free_pins]
    foreach {gate pins} $lane_gates {
        puts [format "Clock tree: %s %+.1f ps from the free-running registers" \
            [lindex [split [get_full_name $gate] .] 0] [expr {[mean_arrival $pins] - $free_mean}]]
    }
}
report_clock_latency
report_clock_skew

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement

# Spare cells
# The groups go in once the tree and its repair stand, and legalization then
# moves only the cells that they land on, so the logic and the tree keep the
# places that they have without spares.
source flow/spares.tcl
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
