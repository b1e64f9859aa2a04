# Clock insertion delay and port-register skew of mmse after clock tree synthesis

if {![info exists env(MMSE_BUILD)]} {
    set env(MMSE_BUILD) build/mmse
}
source flow/settings.tcl
source flow/route_settings.tcl
# The final repair may use SLVT, so its views are read too.
set threshold_flavours {RVT LVT SLVT}
source flow/libraries.tcl
set_thread_count 4

set layout [expr {[info exists env(MMSE_LAYOUT)] ? $env(MMSE_LAYOUT) : "$build_dir/cts.def"}]
set report_file [expr {[info exists env(MMSE_CLOCK_REPORT)] ? $env(MMSE_CLOCK_REPORT) : "$build_dir/reports/clock.rpt"}]
set skew_limit 30.0
set port_patterns {in_* wt_* bus_in_* bus_out_*}

proc fail {text} {
    puts "Clock report: ERROR $text"
    exit 1
}

# Design
if {![file exists $layout]} {
    fail "no layout at $layout"
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                     asap7sc7p5t_28_SL_1x_220121a.lef $macro_master.lef] {
        read_lef $platform_dir/lef/$lef
    }
    read_def $layout
}
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
# Clocks are propagated ahead of the estimate, which leaves ideal clock nets
# without wires.
set_propagated_clock [all_clocks]
if {[info exists env(MMSE_SPEF)]} {
    read_spef $env(MMSE_SPEF)
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}

set db [ord::get_db]

# Register clock pins
# Macros are left out, since their clock pins are no sinks of the balanced
# tree. all_registers already leaves out the clock gates.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[[$::db findMaster $master] isBlock]} continue
        lappend pins $pin
    }
    return $pins
}

# Tree check
# Before the tree is built every register hangs on the port net or on a
# clock gate's output. We call a clock built once any of its register clock
# pins is driven by a buffer or an inverter.
array set buffered_net {}
proc driven_by_buffer {pin} {
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {![info exists ::buffered_net($name)]} {
        set ::buffered_net($name) 0
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            set cell [get_lib_cells -of_objects [get_cells -of_objects $driver]]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                set ::buffered_net($name) 1
            }
        }
    }
    return $::buffered_net($name)
}

set clock_pins {}
foreach clock {clk apb_clk} {
    set pins [register_clock_pins $clock]
    if {![llength $pins]} {
        fail "$clock reaches no register"
    }
    set buffered 0
    foreach pin $pins {
        incr buffered [driven_by_buffer $pin]
    }
    if {!$buffered} {
        fail "no clock tree is built on $clock: none of its [llength $pins] register clock pins is driven by a buffer"
    }
    dict set clock_pins $clock $pins
}

# Arrivals
# Each register's arrival is midway between its early and late arrival of
# the rising edge, as the port budgets count it.
set arrival {}
foreach clock {clk apb_clk} {
    foreach pin [dict get $clock_pins $clock] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            fail "[get_full_name $pin] has no arrival of $clock"
        }
        dict set arrival $clock [get_full_name [get_cells -of_objects $pin]] [expr {($early + $late) / 2.0}]
    }
}

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Clock arrival at the register clock pins of $layout, in ps"
puts $report ""
puts $report [format "%-10s %8s %10s %10s %10s" clock registers min mean max]
foreach clock {clk apb_clk} {
    set times [dict values [dict get $arrival $clock]]
    set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-10s %8d %10.1f %10.1f %10.1f" $clock [llength $times] \
        [tcl::mathfunc::min {*}$times] $mean($clock) [tcl::mathfunc::max {*}$times]]
}

# Port registers
# A port register is a register whose data input a port reaches, or whose
# output reaches a port, through combinational logic only.
set clk_arrival [dict get $arrival clk]
set port_registers {}
foreach pattern $port_patterns {
    set ports [get_ports $pattern]
    if {![llength $ports]} {
        fail "no port matches $pattern"
    }
    set pins {}
    set inputs [get_ports $pattern -filter "direction == input"]
    set outputs [get_ports $pattern -filter "direction == output"]
    if {[llength $inputs]} {
        lappend pins {*}[get_fanout -from $inputs -flat -endpoints_only]
    }
    if {[llength $outputs]} {
        lappend pins {*}[get_fanin -to $outputs -flat -startpoints_only]
    }
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $clk_arrival $name]} {
            dict set port_registers $name $pattern 1
        }
    }
}
if {![dict size $port_registers]} {
    fail "no port register found"
}

puts $report ""
puts $report "Port registers against the mean clk arrival of [format %.1f $mean(clk)] ps, limit $skew_limit ps"
puts $report ""
puts $report [format "%-10s %8s %10s %10s %8s" ports registers earliest latest outside]
set outside {}
foreach pattern $port_patterns {
    set offsets {}
    set misses 0
    dict for {name groups} $port_registers {
        if {![dict exists $groups $pattern]} continue
        set offset [expr {[dict get $clk_arrival $name] - $mean(clk)}]
        lappend offsets $offset
        if {abs($offset) > $skew_limit} {
            dict set outside $name [list [expr {abs($offset)}] $offset $name]
            incr misses
        }
    }
    if {![llength $offsets]} {
        fail "ports $pattern reach no clk register"
    }
    puts $report [format "%-10s %8d %+10.1f %+10.1f %8d" $pattern [llength $offsets] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $misses]
}

if {[dict size $outside]} {
    puts $report ""
    puts $report "Outside the limit, worst first"
    foreach entry [lrange [lsort -real -decreasing -index 0 [dict values $outside]] 0 49] {
        lassign $entry size offset name
        puts $report [format "%+10.1f  %s" $offset $name]
    }
}
close $report

set summary [format "clk %.1f ps mean insertion, apb_clk %.1f ps, %d port registers" $mean(clk) $mean(apb_clk) [dict size $port_registers]]
if {[dict size $outside]} {
    puts "Clock report: FAIL $summary, [dict size $outside] more than $skew_limit ps from the mean (see $report_file)"
    exit 1
}
puts "Clock report: PASS $summary, all within $skew_limit ps of the mean"
