# Repair round on the routed database of mmse, with extracted parasitics

source flow/settings.tcl
source flow/route_settings.tcl
source flow/corners.tcl
set_thread_count $threads

read_db $build_dir/route.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# Parasitics and constraints
# The SPEF goes in for each corner, and again after the SDC, whose port
# loads come later.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route.spef
}
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route.spef
}
puts [format "ECO start: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Cells and their nets
# A repair takes the wires off the nets that it cuts, but a net that keeps
# its driver and hands its loads to a new buffer keeps its old wires out to
# the loads that it lost. One Gram write-data net so kept its route around
# the Gram stack, 49 fF of wire, and had 498 ps of slew at its only load.
# Every signal net of a new, resized or moved cell therefore loses its wires
# and is routed afresh.
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
    }
    return $states
}

proc clear_changed_wires {before} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq "[[$inst getMaster] getName] [$inst getLocation]"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    set cleared 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "Wires cleared: $cleared of [dict size $nets] nets of changed cells"
}

# Repair
set before [cell_states]
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -hold_missed_only
detailed_placement
check_placement
clear_changed_wires $before
global_route -end_incremental

# Routes of the changed nets
set route_report eco
source flow/detailed_route.tcl
puts "Antenna violations: [check_antennas -report_file $build_dir/reports/eco_antenna.rpt]"

extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/eco.spef

# Slew on the extracted routes
# A net that crosses the macro stacks can detour around them, which only the
# extracted routes show. The drivers of pins within the margin of their slew
# limit become the strongest buffer of their flavour, which changes no
# connection, and their nets are routed again.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco.spef
}
# The kit's limit is 320 ps. The tighter limit holds only in this session,
# since the database keeps no constraints.
set_max_transition [expr {320.0 * (1.0 - $eco_slew_margin / 100.0)}] [current_design]

# A gate or flop becomes the strongest cell of its own function and flavour.
proc strongest_twin {master} {
    if {![regexp {^([A-Z0-9]+)x(\d+)_ASAP7_75t_(R|L|SL)$} $master -> stem drive flavour]} { return "" }
    set best ""
    foreach library [[ord::get_db] getLibs] {
        foreach candidate [$library getMasters] {
            if {[regexp "^${stem}x(\\d+)_ASAP7_75t_${flavour}\$" [$candidate getName] -> strength] && $strength > $drive} {
                set drive $strength
                set best [$candidate getName]
            }
        }
    }
    return $best
}

# Drivers of the pins within the slew margin become their strongest twin.
proc upsize_slew_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set slew_report [sta::redirect_string_end]
    set drivers {}
    foreach line [split $slew_report "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
        set net [get_nets -of_objects [get_pins $pin_name]]
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            set inst [get_cells -of_objects $driver]
            dict set drivers [get_full_name $inst] [get_property $inst ref_name]
        }
    }
    set upsized 0
    dict for {inst master} $drivers {
        if {[regexp {^BUFx\d+f?_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
            set strongest BUFx12f_ASAP7_75t_$flavour
        } else {
            set strongest [strongest_twin $master]
        }
        if {$strongest eq ""} {
            puts "Slew: driver $inst ($master) has no stronger twin and stays"
            continue
        }
        if {$master ne $strongest} {
            replace_cell $inst $strongest
            puts "Slew: $inst $master -> $strongest"
            incr upsized
        }
    }
    puts "Slew: [dict size $drivers] drivers within the margin, $upsized sized up"
}

set before [cell_states]
global_route -start_incremental
upsize_slew_drivers
detailed_placement
check_placement
clear_changed_wires $before
global_route -end_incremental
set route_report eco_slew
source flow/detailed_route.tcl
puts "Antenna violations: [check_antennas -report_file $build_dir/reports/eco_slew_antenna.rpt]"

# Hold after the slew repair
# A stronger flop launches earlier, and its net's new route is shorter, so
# hold is repaired once more on the routes that the slew repair made.
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco.spef
}
set before [cell_states]
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
detailed_placement
check_placement
clear_changed_wires $before
global_route -end_incremental
set route_report eco_hold
source flow/detailed_route.tcl
puts "Antenna violations: [check_antennas -report_file $build_dir/reports/eco_hold_antenna.rpt]"

# Setup and slew after the hold repair
# The hold buffers and their legalization move neighbours, and a net routed
# again round a macro stack can cost a path tens of picoseconds. Where
# eco_final_round is set, setup and slew are repaired once more on the
# extracted routes, by sizing and Vt swaps, which add no cell. The layout
# tool's own options for that come in MMSE_SIZING_OPTIONS. Setup is repaired
# only below eco_final_setup_margin: chasing the 20 ps of the earlier rounds
# from +19.7 ps, the repair still inserted 26 buffers, and the reroute of
# 1,237 nets around them left one reset net 96 ps long and -49.5 ps.
if {$eco_final_round} {
    extract_parasitics -ext_model_file $rc_rules
    write_spef $build_dir/eco.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/eco.spef
    }
    puts [format "ECO final round start: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
    set before [cell_states]
    global_route -start_incremental

    # Clock leaves within their slew
    # A spare flop joins the nearest leaf net once the tree is built, and a
    # leaf that took two of them far from its buffer reached 61 ps at its
    # clock pins at TT, against the kit's 60 ps. Every leaf buffer with a
    # register clock pin above 60 ps at SS, about 47 ps at TT, becomes the
    # strongest clock buffer of its flavour. SS reads about 1.28 times TT on
    # these pins, so the bound keeps about 13 ps in hand at TT.
    set clock_pin_slew_limit 60.0
    set leaf_buffers [dict create]
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} continue
        if {[get_property $pin slew_max] <= $clock_pin_slew_limit} continue
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set buffer [get_cells -of_objects $driver]
            if {[regexp {^BUFx\d+f?_ASAP7_75t_(R|L|SL)$} [get_property $buffer ref_name] -> flavour]} {
                dict set leaf_buffers [get_full_name $buffer] BUFx12f_ASAP7_75t_$flavour
            }
        }
    }
    dict for {buffer strongest} $leaf_buffers {
        if {[get_property [get_cells $buffer] ref_name] ne $strongest} {
            puts "Clock leaf: $buffer [get_property [get_cells $buffer] ref_name] -> $strongest"
            replace_cell $buffer $strongest
        }
    }
    puts "Clock leaf: [dict size $leaf_buffers] leaf buffers with a clock pin above $clock_pin_slew_limit ps at SS"

    # A pin that stays above the bound behind the strongest leaf buffer and
    # lies farther from it than the radius of the tree's clusters joined the
    # tree after it was built. Spare flops join the nearest leaf net that no
    # clock gate drives, and in the grade one row of groups hung on a leaf
    # whose buffer stood about 24 and 33 um from two of them, which read 61.3 ps
    # at TT behind a BUFx12f (run 50). Each such pin gets a clock buffer of
    # its own beside it, of the leaf buffer's flavour, and the leaf net loses
    # its wires, so that it is routed again without the long branch. Pins
    # within the radius keep their place on the tree, since a buffer would
    # move their clock after the last hold repair.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set far_pins {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} continue
        set slew [get_property $pin slew_max]
        if {$slew <= $clock_pin_slew_limit} continue
        set inst [$block findInst [get_full_name $cell]]
        set clock_term [$inst findITerm [get_property $pin lib_pin_name]]
        set leaf [$clock_term getNet]
        foreach term [$leaf getITerms] {
            if {![$term isOutputSignal]} continue
            lassign [$term getAvgXY] - driver_x driver_y
            lassign [$clock_term getAvgXY] - pin_x pin_y
            set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
            if {$distance > $clock_cluster_diameter / 2.0} {
                lappend far_pins $clock_term $leaf [$term getInst] $slew $distance
            }
        }
    }
    set branched 0
    foreach {clock_term leaf driver slew distance} $far_pins {
        set flavour L
        regexp {_ASAP7_75t_(R|L|SL)$} [[$driver getMaster] getName] -> flavour
        set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$flavour]
        set inst [$clock_term getInst]
        set buffer [odb::dbInst_create $block $master clkbuf_branch_$branched]
        set output [odb::dbNet_create $block clknet_branch_$branched]
        $output setSigType CLOCK
        # A spare is kept from every repair by dont_touch, which is lifted
        # for the clock pin's new net alone
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $clock_term disconnect
        [$buffer findITerm A] connect $leaf
        [$buffer findITerm Y] connect $output
        $clock_term connect $output
        $inst setDoNotTouch $kept
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set wire [$leaf getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts [format "Clock leaf: %s/%s at %.1f ps, %.1f um from %s, now behind %s" [$inst getName] \
            [[$clock_term getMTerm] getName] $slew $distance [$driver getName] [$buffer getName]]
        incr branched
    }
    if {$branched > 0} { global_connect }
    puts "Clock leaf: $branched clock pins behind a buffer of their own"

    repair_timing -setup -setup_margin $eco_final_setup_margin -skip_buffering -skip_gate_cloning {*}$env(MMSE_SIZING_OPTIONS)
    upsize_slew_drivers
    detailed_placement
    check_placement
    clear_changed_wires $before
    global_route -end_incremental
    set route_report eco_final
    source flow/detailed_route.tcl
    puts "Antenna violations: [check_antennas -report_file $build_dir/reports/eco_final_antenna.rpt]"
}

# Results
write_db $build_dir/eco.odb
write_def $build_dir/eco.def
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/eco.spef
