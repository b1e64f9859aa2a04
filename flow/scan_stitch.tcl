# Scan chains, stitched by location after global placement

proc clock_root {net} {
    # The clock port behind a net, through clock gates and buffers
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach term [$net getBTerms] { return [$term getName] }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc fed_register {flop} {
    # The one register whose data a register's output reaches through
    # buffers and inverters alone, or nothing
    set net [[$flop findITerm QN] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && !([$term getInst] eq $flop && [[$term getMTerm] getName] eq "SI")} {
                lappend loads $term
            }
        }
        if {[llength $loads] != 1} { return "" }
        set load [lindex $loads 0]
        set cell [$load getInst]
        if {[[$cell getMaster] isSequential]} {
            return [expr {[[$load getMTerm] getName] eq "D" ? $cell : ""}]
        }
        set net ""
        foreach term [$cell getITerms] {
            if {[$term isOutputSignal]} { set net [$term getNet] }
        }
        if {$net eq "" || $net eq "NULL"} { return "" }
    }
    return ""
}

# Registers by clock
# Chains 0 to 6 take the clk registers and chain 7 the apb_clk registers. A
# synchronizer's first stage is stitched right before the register that it
# feeds, so that no chain ends on it and it feeds nothing else.
set registers(clk) {}
set registers(apb_clk) {}
set follower [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![info exists registers($root)]} {
        error "scan flop [$inst getName] is clocked from '$root'"
    }
    lappend registers($root) $inst
    if {[string match *first_stage* [$inst getName]]} {
        set next [fed_register $inst]
        if {$next eq ""} { error "synchronizer stage [$inst getName] feeds no single register" }
        dict set follower $inst $next
    }
}

# Order along the die
# The clk registers are cut into seven strips of equal count from west to
# east, and each strip is walked in bands of rows, alternately east and west.
# A register that follows a synchronizer stage is taken out of the walk and
# put back right behind that stage.
set band_height 2.16
proc walk {cells} {
    global dbu band_height follower
    set followers [dict values $follower]
    set keyed {}
    foreach cell $cells {
        if {$cell in $followers} continue
        lassign [$cell getLocation] x y
        set band [expr {int($y / ($band_height * $dbu))}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $cell]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set cell [lindex $entry 2]
        lappend ordered $cell
        if {[dict exists $follower $cell]} { lappend ordered [dict get $follower $cell] }
    }
    return $ordered
}

set core_chains 7
set by_x [lsort -integer -index 0 [lmap cell $registers(clk) { list [lindex [$cell getLocation] 0] $cell }]]
set per_chain [expr {int(ceil([llength $by_x] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set strip [lmap entry [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] { lindex $entry 1 }]
    set chains($chain) [walk $strip]
}
set chains(7) [walk $registers(apb_clk)]

# Stitching
# The scan outputs were tied low through their port buffers; each buffer now
# takes the last register of its chain, and the tie cell goes once it drives
# nothing.
set chain_report [open $build_dir/reports/scan_chains.rpt w]
foreach chain [lsort -integer [array names chains]] {
    set cells $chains($chain)
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block scan_in_$chain]
        [$block findBTerm "scan_in\[$chain\]"] connect $source
    }
    set length 0.0
    set previous ""
    foreach cell $cells {
        set input [$cell findITerm SI]
        $input disconnect
        $input connect $source
        set source [[$cell findITerm QN] getNet]
        if {$previous ne ""} {
            lassign [$previous getLocation] x0 y0
            lassign [$cell getLocation] x1 y1
            set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        }
        set previous $cell
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set driver ""
    foreach term [[$port getNet] getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    set buffer_input [$driver findITerm A]
    if {$buffer_input ne "NULL"} {
        set tie_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $source
    } else {
        set tie_net [$port getNet]
        $port disconnect
        $port connect $source
    }
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }
    set clock [expr {$chain < $core_chains ? "clk" : "apb_clk"}]
    puts $chain_report [format "chain %d  %-7s %5d registers  %8.1f um  %s .. %s" $chain $clock [llength $cells] $length \
        [[lindex $cells 0] getName] [[lindex $cells end] getName]]
}
close $chain_report
