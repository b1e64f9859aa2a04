# Pins by interface and side

proc port_names {patterns} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
        }
    }
    return [lsort -dictionary -unique $names]
}

# West: input link, APB, resets, APB clock and scan
set west_ports [port_names {in_* apb_* rst_n scan_*}]
set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names [port_names {in_data*}] -group -order

# East: weight link
set_io_pin_constraint -pin_names [port_names {wt_*}] -region right:*
set_io_pin_constraint -pin_names [port_names {wt_data*}] -group -order

# North: core clock over the middle of the edge
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names clk -region top:[expr {$middle - 1.0}]-[expr {$middle + 1.0}]

# North and south: sample bus
# The bus enters over the corridor and leaves straight below it: each output
# pin mirrors its input pin on the south edge. The span holds every bit at two
# tracks apart on M5 and M7 together, with a third more for the straps, and
# stays clear of the die's corner.
set bus_inputs [port_names {bus_in_*}]
set bus_span [expr {1.33 * [llength $bus_inputs] / (1.0 / $bus_pin_pitch_m5 + 1.0 / $bus_pin_pitch_m7)}]
set corridor_middle [expr {($corridor_left + $corridor_right) / 2}]
set bus_left [expr {min($corridor_middle - $bus_span / 2, $die_width - $core_margin - $bus_span)}]
set bus_right [expr {$bus_left + $bus_span}]
set_io_pin_constraint -pin_names $bus_inputs -region top:$bus_left-$bus_right
set mirrored {}
foreach name $bus_inputs {
    lappend mirrored $name [string map {bus_in_ bus_out_} $name]
}
set_io_pin_constraint -mirrored_pins $mirrored

place_pins -hor_layers $pin_layers_west_east -ver_layers $pin_layers_north_south
