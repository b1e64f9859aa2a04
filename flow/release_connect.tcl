# Release register ECO: the fix netlist connected to spare cells of the 1.3 layout

source flow/settings.tcl
source flow/route_settings.tcl
set_thread_count $threads

set start_dir $env(MMSE_START_BUILD)
set fix_file $env(MMSE_FIX_NETLIST)
set changed_points_file $build_dir/changed_points.txt
file mkdir $build_dir/reports

read_db $start_dir/final.odb
set block [ord::get_db_block]

# Fix ports and the 1.3 nets behind them
# An input port takes the net that the input buffer of the block port of
# the same name drives. A *_before and *_after pair cuts the net into the
# output buffer of its block port: the fix reads the old net and drives the
# buffer.
set fix_outputs {prdata2 apb_prdata[2] prdata8 apb_prdata[8] pslverr apb_pslverr}

set changed_points [lsort [split [string trim [read [open $changed_points_file]]] "\n"]]
if {[lsort [dict values $fix_outputs]] ne $changed_points} {
    error "the fix drives [lsort [dict values $fix_outputs]], but synthesis changed $changed_points"
}

proc only_load {bterm} {
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
        error "port [$bterm getName] has [llength $loads] loads, not one input buffer"
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        error "port [$bterm getName] goes to [$inst getName], which is no buffer"
    }
    return $inst
}

proc port_driver {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                error "port [$bterm getName] is driven by [$inst getName], which is no buffer"
            }
            return $inst
        }
    }
    error "port [$bterm getName] has no driver"
}

# Fix netlist
set text [read [open $fix_file]]
set gates {}
foreach {- master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_R)\s+(\w+)\s*\(([^;]*)\);} $text] {
    set connections {}
    foreach {- pin signal} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
        lappend connections $pin [string trim $signal]
    }
    lappend gates [list $name $master $connections]
}
puts "Fix netlist: [llength $gates] gates"

# Signals of the fix
# nets: signal -> 1.3 or new net; outputs: *_after signal -> output buffer
set nets [dict create]
set output_buffers [dict create]
foreach {stem port} $fix_outputs {
    set buffer [port_driver [$block findBTerm $port]]
    dict set nets ${stem}_before [[$buffer findITerm A] getNet]
    dict set output_buffers ${stem}_after $buffer
}
foreach gate $gates {
    foreach {pin signal} [lindex $gate 2] {
        if {[dict exists $nets $signal] || [dict exists $output_buffers $signal]} continue
        set port [$block findBTerm $signal]
        if {$port ne "NULL"} {
            dict set nets $signal [[[only_load $port] findITerm Y] getNet]
        }
    }
}

# Spare cells
# A spare is free while its output is open. The fix takes, gate by gate in
# the netlist's order, the free spare of the same function nearest to the
# pins that the gate's nets already have.
proc function_of {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master "" function
    return $function
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_g\d{3}_} [$inst getName]]} continue
    set output [output_iterm $inst]
    if {$output eq "NULL" || [$output getNet] ne "NULL"} continue
    dict lappend free [function_of [[$inst getMaster] getName]] $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pin places of a signal so far: the 1.3 cells on its net and the spares
# already chosen for it
set places [dict create]
dict for {signal net} $nets {
    foreach iterm [$net getITerms] {
        dict lappend places $signal [centre [$iterm getInst]]
    }
}
dict for {signal buffer} $output_buffers {
    dict lappend places $signal [centre $buffer]
}

set report [open $build_dir/reports/release_fix.rpt w]
set chosen [dict create]
set dbu [$block getDbUnitsPerMicron]
foreach gate $gates {
    lassign $gate name master connections
    set points {}
    foreach {pin signal} $connections {
        if {[dict exists $places $signal]} { lappend points {*}[dict get $places $signal] }
    }
    if {![llength $points]} { error "gate $name has no placed neighbour" }
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]

    set function [function_of $master]
    if {![dict exists $free $function] || ![llength [dict get $free $function]]} {
        error "no free spare $function left for $name"
    }
    set best ""
    foreach inst [dict get $free $function] {
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set free $function [lsearch -all -inline -not -exact [dict get $free $function] $best]
    dict set chosen $name $best
    foreach {pin signal} $connections {
        dict lappend places $signal [centre $best]
    }
    puts $report [format "Fix gate %-24s %-10s on %-22s %-22s %5.1f um from its neighbours" \
        $name $function [$best getName] [[$best getMaster] getName] [expr {double($best_distance) / $dbu}]]
}

# Connections
# Only the inputs that the fix uses leave their tie net, and each spare
# keeps its name, place and size.
set changed [dict create]
proc fix_net {signal} {
    global nets block changed
    if {![dict exists $nets $signal]} {
        set net [odb::dbNet_create $block release_fix_$signal]
        if {$net eq "NULL"} { error "net release_fix_$signal exists already" }
        $net setSigType SIGNAL
        dict set nets $signal $net
    }
    set net [dict get $nets $signal]
    dict set changed [$net getName] $net
    return $net
}

# Spares, tie nets and port buffers are dont_touch, which also bars new
# connections, so each is released for its edit and held again after it.
proc reconnect {iterm net} {
    global changed
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        dict set changed [$old getName] $old
        set held_net [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held_net
    }
    $iterm connect $net
    $inst setDoNotTouch $held_inst
}

foreach gate $gates {
    lassign $gate name master connections
    set inst [dict get $chosen $name]
    foreach {pin signal} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
        set old [$iterm getNet]
        if {$old ne "NULL" && ![string match spare_g*_tie [$old getName]]} {
            error "[$inst getName]/$pin is on [$old getName], not on a tie net"
        }
        reconnect $iterm [fix_net $signal]
    }
}

dict for {signal buffer} $output_buffers {
    reconnect [$buffer findITerm A] [fix_net $signal]
}

# Routes of the changed nets
# Each changed net loses its wires and is routed again, with every other
# net held where it is. A wire removed from a layer changes that layer as
# much as a wire added, so the old wires must lie on the fix's layers too.
set fix_layers {M1 M2 M3 M4 V1 V2 V3}
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [[$shape getTechLayer] getName]
        }
        foreach layer $layers {
            if {$layer ni $fix_layers} { error "net [$net getName] has a 1.3 wire on $layer, outside the fix's layers" }
        }
    }
    odb::dbWire_destroy $wire
}
set out [open $build_dir/changed_nets.txt w]
puts $out [join [lsort [dict keys $changed]] "\n"]
close $out

set groups [lsort -unique [lmap inst [dict values $chosen] {regexp -inline {^spare_g\d{3}} [$inst getName]}]]
puts $report "Fix: [llength $gates] gates on [llength $groups] spare groups ([join $groups {, }]), [dict size $changed] nets changed"
close $report
puts "Fix: [llength $gates] gates, [dict size $changed] nets changed"

write_db $build_dir/connect.odb
write_def $build_dir/connect.def
