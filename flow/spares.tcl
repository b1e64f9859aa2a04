# Spare cell groups
#
# Every group is the same set of cells with one tie cell of its own, placed
# FIRM at the sites that the placement stage laid out, so that a late fix
# can be made in metal alone. The spare flops join the built tree on the
# nearest leaf net of their clock.

# Group contents
set spare_cells {
    nand2_0 NAND2x1_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_L
    nor2_0  NOR2x1_ASAP7_75t_R
    nor2_1  NOR2x1_ASAP7_75t_L
    aoi21   AOI21x1_ASAP7_75t_R
    oai21   OAI21x1_ASAP7_75t_R
    aoi22   AOI22x1_ASAP7_75t_R
    xor2    XOR2x1_ASAP7_75t_L
    ao22    AO22x1_ASAP7_75t_L
    flop    SDFHx1_ASAP7_75t_R
    inv_0   INVx2_ASAP7_75t_R
    inv_1   INVx2_ASAP7_75t_L
    buf     BUFx4_ASAP7_75t_L
    tiehi   TIEHIx1_ASAP7_75t_R
    tielo   TIELOx1_ASAP7_75t_R
}
# Cells of the first row of a group, the rest go on the row above
set spare_first_row {nand2_0 nand2_1 nor2_0 nor2_1 aoi21 oai21 aoi22}
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set core_box [$block getCoreArea]
set core_left [expr {[$core_box xMin] / double($dbu)}]
set core_bottom [expr {[$core_box yMin] / double($dbu)}]

set property [odb::dbStringProperty_find $block spare_sites]
if {$property eq "NULL" || $property eq ""} { error "the block has no spare sites" }
set sites [split [$property getValue] ";"]

# Free places
# A group takes two rows. Its place is searched outwards from the site, one
# site step at a time, until both rows hold its cells clear of taps, the
# macros' halos and the groups already placed.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} continue
    set box [$inst getBBox]
    dict lappend taken [format %.3f [expr {[$box yMin] / double($dbu)}]] \
        [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}

proc row_at {y} {
    global rows
    set found {}
    foreach row $rows {
        if {abs([lindex $row 0] - $y) < 1e-3} { lappend found $row }
    }
    return $found
}

proc span_free {y left right} {
    global taken
    set inside 0
    foreach row [row_at $y] {
        lassign $row row_y row_left row_right
        if {$left >= $row_left - 1e-3 && $right <= $row_right + 1e-3} { set inside 1 }
    }
    if {!$inside} { return 0 }
    set key [format %.3f $y]
    if {![dict exists $taken $key]} { return 1 }
    foreach span [dict get $taken $key] {
        lassign $span x0 x1
        if {$left < $x1 - 1e-3 && $right > $x0 + 1e-3} { return 0 }
    }
    return 1
}

proc row_width {roles} {
    global db dbu spare_master
    set width 0.0
    foreach role $roles {
        set width [expr {$width + [[$db findMaster $spare_master($role)] getWidth] / double($dbu)}]
    }
    return $width
}

foreach {role master} $spare_cells {
    if {[$db findMaster $master] eq "NULL"} { error "spare master $master not found" }
    set spare_master($role) $master
}
set first_row_roles $spare_first_row
set second_row_roles [lsearch -all -inline -not -regexp [dict keys $spare_cells] "^([join $spare_first_row |])\$"]
set first_width [row_width $first_row_roles]
set second_width [row_width $second_row_roles]
set group_width [expr {max($first_width, $second_width)}]

proc find_place {x y} {
    global core_bottom core_left row_height site_width group_width first_width second_width
    set base_row [expr {int(round(($y - $core_bottom) / $row_height - 1))}]
    set base_site [expr {int(round(($x - $group_width / 2 - $core_left) / $site_width))}]
    for {set reach 0} {$reach < 400} {incr reach} {
        foreach row_step {0 -2 2} {
            foreach site_step [list $reach [expr {-$reach}]] {
                set row_y [expr {$core_bottom + ($base_row + $row_step) * $row_height}]
                set left [expr {$core_left + ($base_site + $site_step) * $site_width}]
                if {[span_free $row_y $left [expr {$left + $first_width}]] \
                        && [span_free [expr {$row_y + $row_height}] $left [expr {$left + $second_width}]]} {
                    return [list $left $row_y]
                }
            }
        }
    }
    error "no free place for a spare group near $x $y"
}

# Leaf nets
foreach clock {clk apb_clk} {
    set leaves($clock) {}
    foreach net [free_leaf_nets [[$block findBTerm $clock] getNet]] {
        set driver [net_driver $net]
        if {$driver ne ""} { lappend leaves($clock) $net [$driver getLocation] }
    }
    if {$leaves($clock) eq {}} { error "no leaf net on the $clock tree" }
}

proc nearest_leaf {clock x y} {
    global leaves
    set nearest ""
    set best 0
    foreach {net location} $leaves($clock) {
        lassign $location leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $net
            set best $distance
        }
    }
    return $nearest
}

# Groups
set group 0
set spare_area 0.0
foreach site $sites {
    lassign $site x y kind clock
    lassign [find_place $x $y] left row_y
    set prefix [format spare_g%03d $group]
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    set row_left(0) $left
    set row_left(1) $left
    foreach {role master_name} $spare_cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        set level [expr {$role in $first_row_roles ? 0 : 1}]
        set y_here [expr {$row_y + $level * $row_height}]
        set orient [lindex [lindex [row_at $y_here] 0] 3]
        $inst setOrient $orient
        $inst setLocation [expr {round($row_left($level) * $dbu)}] [expr {round($y_here * $dbu)}]
        $inst setPlacementStatus FIRM
        set width [expr {[$master getWidth] / double($dbu)}]
        dict lappend taken [format %.3f $y_here] [list $row_left($level) [expr {$row_left($level) + $width}]]
        set row_left($level) [expr {$row_left($level) + $width}]
        set spare_area [expr {$spare_area + $width * [$master getHeight] / double($dbu)}]
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {$role eq "tielo"} {
                $term connect $tie_net
            } elseif {$role eq "flop" && [$mterm getName] eq "CLK"} {
                $term connect [nearest_leaf $clock [expr {round($left * $dbu)}] [expr {round($row_y * $dbu)}]]
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $term connect $tie_net
            }
        }
        set_dont_touch [get_cells ${prefix}_$role]
    }
    set_dont_touch [get_nets ${prefix}_tie]
    incr group
}
global_connect
puts [format "Spare cells: %d groups, %d cells, %.1f um2" $group [expr {$group * [llength [dict keys $spare_cells]]}] $spare_area]
