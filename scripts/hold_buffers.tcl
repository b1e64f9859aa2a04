# Hold buffers of a stage database of mmse, in all and on the input ports' paths: MMSE_STAGE names the stage

source flow/settings.tcl
source flow/route_settings.tcl
source flow/corners.tcl
set_thread_count $threads

proc fail {text} {
    puts "Hold buffers: ERROR $text"
    exit 1
}

if {![info exists env(MMSE_STAGE)] || $env(MMSE_STAGE) eq ""} {
    fail "MMSE_STAGE is not set"
}
set stage $env(MMSE_STAGE)
set database $build_dir/$stage.odb
if {![file exists $database]} {
    fail "no database at $database"
}
# The parasitics follow the stage unless MMSE_PARASITICS names them.
if {[info exists env(MMSE_PARASITICS)]} {
    set parasitics $env(MMSE_PARASITICS)
} elseif {$stage in {cts place}} {
    set parasitics placement
} elseif {$stage eq "global_route"} {
    set parasitics global_route
} else {
    set parasitics extracted
}
file mkdir $build_dir/reports
set report_file $build_dir/reports/hold_buffers_$stage.rpt

read_db $database
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# Hold buffers
# Hold repair names its cells hold<N>, and no other step uses that name.
set hold_cells [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        dict set hold_cells [$inst getName] [[$inst getMaster] getName]
    }
}

# Port groups
set clock_ports {clk apb_clk}
proc port_group {port} {
    if {[string match in_data* $port]} { return in_data }
    if {[string match bus_in_* $port]} { return bus_in }
    return other
}

# Fan-out cones of the input ports
# A cone runs from the port through every cell up to the first register,
# clock gate or register file. A cell may lie in the cones of several ports.
set cone [dict create]
set data_inputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set port [$bterm getName]
    if {$port in $clock_ports} continue
    lappend data_inputs $port
    set group [port_group $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            set name [$inst getName]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            if {[dict exists $hold_cells $name]} {
                dict set cone $group $name 1
                dict set cone all $name 1
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal]} continue
                set next [$output getNet]
                if {$next ne "NULL"} { lappend queue $next }
            }
        }
    }
}
if {![llength $data_inputs]} {
    fail "no input ports besides the clocks"
}

# Timing
proc load_parasitics {} {
    global parasitics build_dir stage
    switch $parasitics {
        placement { estimate_parasitics -placement }
        global_route { estimate_parasitics -global_routing }
        extracted {
            set spef $build_dir/$stage.spef
            if {![file exists $spef]} { fail "no parasitics at $spef" }
            foreach corner {slow fast} {
                read_spef -corner $corner $spef
            }
        }
        default { fail "no parasitics called $parasitics" }
    }
}

load_parasitics
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
load_parasitics

# Worst fast-corner hold path of each endpoint from the input ports
with_output_to_variable text {report_checks -path_delay min -scenes fast -from [get_ports $data_inputs] \
    -group_path_count 100000 -endpoint_path_count 1 -format full -digits 2}
set out [open $report_file w]
puts $out $text
close $out

set path [dict create]
set paths [dict create all 0 in_data 0 bus_in 0 other 0]
set group ""
set in_data 0
foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
        set group [port_group $start]
        dict incr paths $group
        dict incr paths all
        set in_data 1
        continue
    }
    if {!$in_data} continue
    if {[regexp {data arrival time} $line]} {
        set in_data 0
        continue
    }
    if {[regexp {\s(hold\d+)/\S+ \(\S+\)} $line -> name]} {
        if {![dict exists $hold_cells $name]} {
            fail "the path report names $name, which the database lacks"
        }
        dict set path $group $name 1
        dict set path all $name 1
    }
}
if {[dict get $paths all] == 0} {
    fail "no hold path from the input ports in the report"
}

# Summary
proc count {table group} {
    if {![dict exists $table $group]} { return 0 }
    return [dict size [dict get $table $group]]
}
puts [format "Hold buffers: %s (%s): all %d; input-port cones %d (in_data %d, bus_in %d, other %d); worst FF hold paths of %d endpoints %d (in_data %d, bus_in %d, other %d)" \
    $stage $parasitics [dict size $hold_cells] \
    [count $cone all] [count $cone in_data] [count $cone bus_in] [count $cone other] \
    [dict get $paths all] [count $path all] [count $path in_data] [count $path bus_in] [count $path other]]

# Aims
# MMSE_HOLD_BUFFER_AIMS gives the most hold buffers in all and in the input
# ports' cones.
if {[info exists env(MMSE_HOLD_BUFFER_AIMS)]} {
    lassign $env(MMSE_HOLD_BUFFER_AIMS) all_aim port_aim
    if {![string is integer -strict $all_aim] || ![string is integer -strict $port_aim]} {
        fail "MMSE_HOLD_BUFFER_AIMS is not two counts"
    }
    set all [dict size $hold_cells]
    set port [count $cone all]
    set verdict [expr {$all <= $all_aim && $port <= $port_aim ? "PASS" : "FAIL"}]
    puts "Hold buffers: $verdict: $all in all (aim $all_aim), $port on input-port paths (aim $port_aim)"
    if {$verdict eq "FAIL"} { exit 1 }
}
