# FIRST_FAULT on the routed database of release 1.0: the patched cones go in,
# the gates that they replace come out, and only the new nets and the nets
# of changed pins are routed again

source flow/settings.tcl
source flow/route_settings.tcl
source flow/corners.tcl
set_thread_count $threads
set eco_dir $env(MMSE_ECO_BUILD)
file mkdir $eco_dir/reports

read_db $build_dir/final.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
source $eco_dir/patch.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $eco_dir/reports/eco.rpt w]

proc layout_name {name} {
    # Register names keep the escaped brackets of the netlist they came from
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [layout_name $name]]
    if {$inst eq "NULL"} { error "no instance $name in the layout" }
    return $inst
}

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

proc output_term_of_net {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

proc input_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { lappend loads $term }
    }
    return $loads
}

proc is_buffer {inst} {
    return [string match BUFx* [[$inst getMaster] getName]]
}

# Port buffers and their nets are kept from repair by dont_touch, which
# also bars any connection change: it is lifted for the change alone.
proc attach {term net} {
    set inst [$term getInst]
    set held_inst [$inst isDoNotTouch]
    set held_net [expr {$net ne "" && [$net isDoNotTouch]}]
    set old [$term getNet]
    set held_old [expr {$old ne "NULL" && [$old isDoNotTouch]}]
    $inst setDoNotTouch 0
    if {$held_net} { $net setDoNotTouch 0 }
    if {$held_old} { $old setDoNotTouch 0 }
    if {$old ne "NULL"} { $term disconnect }
    if {$net ne ""} { $term connect $net }
    $inst setDoNotTouch $held_inst
    if {$held_net} { $net setDoNotTouch 1 }
    if {$held_old} { $old setDoNotTouch 1 }
}

proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
    }
    return $states
}

# The 1.0 cells before the change
remove_fillers
set start [cell_states]
set start_count [llength [$block getInsts]]
global_route -start_incremental

# Leaves
# An input port is taken behind its port buffer and any unbranched buffers
# after it, where the 1.0 logic also takes it.
proc port_net {port} {
    set term [[ord::get_db_block] findBTerm $port]
    if {$term eq "NULL"} { error "no port $port" }
    set net [$term getNet]
    while {1} {
        set loads [input_loads $net]
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} break
        set net [[output_term [[lindex $loads 0] getInst]] getNet]
    }
    return $net
}

set changed_nets [dict create]
proc changed {net} {
    global changed_nets
    dict set changed_nets [$net getName] $net
}

# New cells and registers
# Each register becomes the scan flop of its size, as the 1.0 scan swap made it.
set new_cells {}
foreach entry $eco_cells {
    lassign $entry name master
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "cannot create $name ($master)" }
    lappend new_cells $inst
}
set new_registers {}
foreach entry $eco_registers {
    lassign $entry name master
    if {![regsub {^DFFHQNx(\d)_} $master {SDFHx\1_} twin]} { error "no scan twin for $master" }
    set inst [odb::dbInst_create $block [$db findMaster $twin] [layout_name $name]]
    if {$inst eq "NULL"} { error "cannot create $name ($twin)" }
    set output [odb::dbNet_create $block "[$inst getName]_q"]
    [$inst findITerm QN] connect $output
    lappend new_registers $inst
    lappend new_cells $inst
}

# Connections
set patch_nets [dict create]
proc patch_net {name} {
    global patch_nets
    if {![dict exists $patch_nets $name]} {
        dict set patch_nets $name [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [dict get $patch_nets $name]
}

set root_of [dict create]
foreach entry $eco_pins {
    lassign $entry cell pin connection
    set inst [find_inst $cell]
    set kind [lindex $connection 0]
    switch $kind {
        net { set net [patch_net [lindex $connection 1]] }
        output {
            set net [patch_net [lindex $connection 2]]
            dict set root_of [lindex $connection 1] $net
        }
        port { set net [port_net [lindex $connection 1]] }
        register - new_register {
            set net [[[find_inst [lindex $connection 1]] findITerm [lindex $connection 2]] getNet]
            if {$net eq "NULL"} { error "register [lindex $connection 1] drives no net" }
        }
        default { error "unhandled leaf $connection on $cell/$pin" }
    }
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "no pin $pin on $cell" }
    attach $term $net
    changed $net
}

# Roots
# Each output takes the new cone at the input of the unbranched buffers in
# front of its port, and the gate that drove it there is left to the sweep.
set dead {}
foreach port $eco_outputs {
    if {![dict exists $root_of $port]} { error "output $port has no cone" }
    set net [[$block findBTerm $port] getNet]
    set driver [output_term_of_net $net]
    set pin ""
    while {$driver ne "" && [is_buffer [$driver getInst]]} {
        set pin [[$driver getInst] findITerm A]
        set net [$pin getNet]
        set driver [output_term_of_net $net]
        if {[llength [input_loads $net]] != 1} break
    }
    if {$pin eq ""} { error "output $port has no port buffer" }
    changed $net
    attach $pin [dict get $root_of $port]
    changed [dict get $root_of $port]
    if {$driver ne ""} { lappend dead [$driver getInst] }
}

# Sweep
# A gate whose outputs no longer reach a load goes, and its inputs' drivers
# are looked at next. Registers, macros and the new cells stay.
set removed {}
set dead [lmap inst $dead { $inst getName }]
while {[llength $dead]} {
    set name [lindex $dead 0]
    set dead [lrange $dead 1 end]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    if {[string match eco1_* $name]} continue
    set live 0
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        if {[llength [input_loads [$term getNet]]] || [llength [[$term getNet] getBTerms]]} { set live 1 }
    }
    if {$live} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$term isOutputSignal]} {
            attach $term ""
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        } else {
            changed $net
            set driver [output_term_of_net $net]
            if {$driver ne ""} { lappend dead [[$driver getInst] getName] }
        }
    }
    lappend removed "$name [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
}
global_connect

# First places
# Each new cell starts at the mean place of the registers and port buffers
# in its fan-in, and legalization then moves only the new cells.
proc leaf_location {leaf} {
    set block [ord::get_db_block]
    set term [$block findBTerm $leaf]
    if {$term ne "NULL"} {
        set driver [output_term_of_net [port_net $leaf]]
        if {$driver ne ""} { return [[$driver getInst] getLocation] }
        set box [$term getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return [[find_inst $leaf] getLocation]
}
foreach entry $eco_fan_in {
    lassign $entry cell leaves
    if {![llength $leaves]} { error "$cell has no register or port in its fan-in" }
    set sum_x 0
    set sum_y 0
    foreach leaf $leaves {
        lassign [leaf_location $leaf] x y
        incr sum_x $x
        incr sum_y $y
    }
    set inst [find_inst $cell]
    $inst setLocation [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}]
    $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Clock
# Each new register joins the apb_clk leaf net of its nearest register, so
# the tree keeps its buffers and gains one sink on a leaf.
proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach term [$net getBTerms] { return [$term getName] }
        set driver [output_term_of_net $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}
set apb_registers {}
set leaf_port [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_registers $inst] >= 0} continue
    set net [[$inst findITerm CLK] getNet]
    set name [$net getName]
    if {![dict exists $leaf_port $name]} { dict set leaf_port $name [clock_port $net] }
    if {[dict get $leaf_port $name] eq "apb_clk"} { lappend apb_registers $inst }
}
proc nearest {inst candidates} {
    lassign [$inst getLocation] x y
    set best ""
    foreach candidate $candidates {
        lassign [$candidate getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}
foreach inst $new_registers {
    set neighbour [nearest $inst $apb_registers]
    set net [[$neighbour findITerm CLK] getNet]
    attach [$inst findITerm CLK] $net
    changed $net
    puts $report "Clock: [$inst getName] on [$net getName] beside [$neighbour getName]"
}

# Scan
# The new registers go at the end of chain 7, the apb_clk chain, in bands of
# rows, between its last register and the scan_out[7] port buffer.
set net [[$block findBTerm "scan_out\[7\]"] getNet]
set driver [output_term_of_net $net]
set pin ""
while {$driver ne "" && [is_buffer [$driver getInst]]} {
    set pin [[$driver getInst] findITerm A]
    set net [$pin getNet]
    set driver [output_term_of_net $net]
}
if {$pin eq "" || $driver eq "" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    error "chain 7 does not end on a scan flop behind buffers"
}
set last_register [$driver getInst]
set scan_enable [[$last_register findITerm SE] getNet]
set keyed {}
foreach inst $new_registers {
    lassign [$inst getLocation] x y
    set band [expr {int($y / (2.16 * $dbu))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
}
set source $net
changed $source
set length 0.0
set previous $last_register
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $entry 2]
    attach [$inst findITerm SI] $source
    attach [$inst findITerm SE] $scan_enable
    set source [[$inst findITerm QN] getNet]
    lassign [$previous getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set previous $inst
}
changed $scan_enable
attach $pin $source
changed $source

# Chain report: chain 7 longer by the new registers
set chains_in [open $build_dir/reports/scan_chains.rpt]
set chains_out [open $eco_dir/reports/scan_chains.rpt w]
foreach line [split [string trimright [read $chains_in] "\n"] "\n"] {
    if {[regexp {^chain 7 +(\S+) +(\d+) registers +([0-9.]+) um +(\S+) \.\. (\S+)$} $line -> clock count old_length first old_last]} {
        lassign [$last_register getLocation] x0 y0
        set line [format "chain %d  %-7s %5d registers  %8.1f um  %s .. %s" 7 $clock \
            [expr {$count + [llength $new_registers]}] [expr {$old_length + $length}] $first [$previous getName]]
    }
    puts $chains_out $line
}
close $chains_in
close $chains_out

# Routes of the changed nets
# The 1.0 results stay where they are: from here on the stage writes into
# its own folder.
set build_dir $eco_dir
proc clear_wires {} {
    global changed_nets
    set cleared 0
    dict for {name net} $changed_nets {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    set changed_nets [dict create]
    return $cleared
}
puts $report "ECO cells: [llength $new_cells] added, [llength $removed] removed, [llength $new_registers] registers"
foreach entry $removed { puts $report "Removed: $entry" }
puts $report "Wires cleared: [clear_wires]"
global_route -end_incremental
set route_report eco_first_fault
source flow/detailed_route.tcl
puts "Antenna violations: [check_antennas -report_file $build_dir/reports/eco_first_fault_antenna.rpt]"
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/eco_first_fault.spef
write_db $build_dir/eco_first_fault.odb

# Timing on the extracted routes
# The patch adds no repair round: the stage stops on any negative slack, so
# that a miss is looked at before the layout is changed further.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_first_fault.spef
}
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_first_fault.spef
}
set setup [worst_slack -max]
set hold [worst_slack -min]
set summary [format "ECO timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup [total_negative_slack -max] $hold]
puts $summary
puts $report $summary
close $report
if {$setup < 0 || $hold < 0} {
    error "negative slack after the ECO"
}

# Fill and the views of release 1.1
filler_placement $filler_cells
global_connect
check_placement
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list {*}$filler_cells $tap_master] $build_dir/final.v
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/final.spef
