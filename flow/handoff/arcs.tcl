# Port arcs, for the comparison of the flat block with its Liberty model
# Each arc is timed from a port delay of 0 at the ideal clock edge and with no
# clock uncertainty, so that a path's slack gives the arc's value.

set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_delay 0 -clock clk [get_ports {in_valid in_data[0]}]
set_output_delay 0 -clock clk [get_ports {wt_valid bus_out_valid}]
set_input_delay 0 -clock apb_clk [get_ports {apb_psel apb_paddr[2]}]
set_output_delay 0 -clock apb_clk [get_ports {apb_pready apb_prdata[0]}]

# The worst slack of the paths that end at a top port (port) or inside the
# design (check), since an input's widest path may end at an output.
proc path_slack {ends args} {
    set slack ""
    foreach path [find_timing_paths {*}$args -group_path_count 200 -endpoint_path_count 1] {
        set at_port [[get_property $path endpoint] is_top_level_port]
        if {$at_port == ($ends eq "port")} {
            set value [get_property $path slack]
            if {$slack eq "" || $value < $slack} {
                set slack $value
            }
        }
    }
    if {$slack eq ""} {
        error "no path $args that ends at a $ends"
    }
    return $slack
}

set clk_period [get_property [get_clocks clk] period]
set apb_period [get_property [get_clocks apb_clk] period]
foreach {port arc value} [list \
    wt_valid "clock to output, late" [expr {$clk_period - [path_slack port -to [get_ports wt_valid] -path_delay max]}] \
    wt_valid "clock to output, early" [path_slack port -to [get_ports wt_valid] -path_delay min] \
    bus_out_valid "clock to output, late" [expr {$clk_period - [path_slack port -to [get_ports bus_out_valid] -path_delay max]}] \
    in_valid "setup to clk" [expr {$clk_period - [path_slack check -from [get_ports in_valid] -to [get_clocks clk] -path_delay max]}] \
    {in_data[0]} "hold to clk" [expr {-[path_slack check -from [get_ports {in_data[0]}] -to [get_clocks clk] -path_delay min]}] \
    apb_psel "setup to apb_clk" [expr {$apb_period - [path_slack check -from [get_ports apb_psel] -to [get_clocks apb_clk] -path_delay max]}] \
    apb_psel "hold to apb_clk" [expr {-[path_slack check -from [get_ports apb_psel] -to [get_clocks apb_clk] -path_delay min]}] \
    apb_pready "clock to output, late" [expr {$apb_period - [path_slack port -to [get_ports apb_pready] -path_delay max]}] \
    {apb_prdata[0]} "from apb_paddr[2], late" [expr {$apb_period - [path_slack port -from [get_ports {apb_paddr[2]}] -to [get_ports {apb_prdata[0]}] -path_delay max]}] \
] {
    puts [format "Arc %s %s | %s | %s | %.2f" $env(HANDOFF_SIDE) $corner $port $arc $value]
}
