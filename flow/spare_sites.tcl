# Spare group sites
#
# The grid of the spare groups is laid out while the floorplan's column
# regions still stand, and kept on the block as the property spare_sites
# (x, y, kind and clock of each site) for the clock tree stage, which places
# the groups.

set spare_column_pitch 16.0
set spare_grid_rows 8

set core_box [$block getCoreArea]
set core_left [expr {[$core_box xMin] / double($dbu)}]
set core_right [expr {[$core_box xMax] / double($dbu)}]
set core_bottom [expr {[$core_box yMin] / double($dbu)}]
set core_top [expr {[$core_box yMax] / double($dbu)}]

# Columns, from the slice regions and the macro stacks
proc region_span {name} {
    global block dbu
    set region [$block findRegion $name]
    if {$region eq "NULL" || $region eq ""} { error "region $name not found" }
    set box [lindex [$region getBoundaries] 0]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}

foreach column {slice0 slice1 slice2 slice3 east} {
    set column_span($column) [region_span column_$column]
}
set column_span(west) [list $core_left [lindex $column_span(slice0) 0]]
set column_span(factor) [list [lindex $column_span(slice1) 1] [lindex $column_span(slice2) 0]]
set column_span(corridor) [list [lindex $column_span(slice3) 1] [lindex $column_span(east) 0]]

# A macro stack and its halo take part of the width of its column, and the
# rest is the column's free part, where the grid's x positions go.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
        [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}

proc free_span {left right} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        set middle [expr {($x0 + $x1) / 2}]
        if {$middle < $left || $middle > $right} continue
        if {$middle - $left > $right - $middle} {
            set right [expr {min($right, $x0)}]
        } else {
            set left [expr {max($left, $x1)}]
        }
    }
    return [list $left $right]
}

# Base grid
set grid_x {}
foreach column {west slice0 slice1 factor slice2 slice3 corridor east} {
    lassign [free_span {*}$column_span($column)] left right
    set count [expr {max(1, int(ceil(($right - $left) / $spare_column_pitch)))}]
    for {set i 0} {$i < $count} {incr i} {
        lappend grid_x [expr {$left + ($i + 0.5) * ($right - $left) / $count}]
    }
}
set grid_pitch_y [expr {($core_top - $core_bottom) / $spare_grid_rows}]
set sites {}
for {set j 0} {$j < $spare_grid_rows} {incr j} {
    foreach x $grid_x {
        lappend sites [list $x [expr {$core_bottom + ($j + 0.5) * $grid_pitch_y}] grid]
    }
}
set base_count [llength $sites]

# Control regions
# Each is the middle half of its unit's cells after global placement, in x
# and in y, and the factor column is taken whole. The grid is twice as dense
# in them: a group also stands halfway between two grid rows at every x
# position of the grid in the region, and a region with no x position gets
# one at its middle.
proc unit_box {pattern} {
    global block dbu
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![regexp $pattern [string map {\\ ""} [$inst getName]]]} continue
        lassign [$inst getLocation] x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
    }
    if {[llength $xs] < 8} { error "control region $pattern: [llength $xs] cells" }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set n [llength $xs]
    return [list [lindex $xs [expr {$n / 4}]] [lindex $ys [expr {$n / 4}]] \
        [lindex $xs [expr {3 * $n / 4}]] [lindex $ys [expr {3 * $n / 4}]]]
}

set factor_box [list [lindex $column_span(factor) 0] $core_bottom [lindex $column_span(factor) 1] $core_top]
set control_regions [list \
    sequencer [unit_box {^u_sequencer\.}] \
    apb [unit_box {^(u_apb_regs\.|u_reset_sync)}] \
    in_link [unit_box {^u_in_link\.}] \
    wt_link [unit_box {^u_wt_link\.}] \
    factor $factor_box]

set placed_control [dict create]
foreach {name box} $control_regions {
    lassign $box x0 y0 x1 y1
    set xs {}
    foreach x $grid_x {
        if {$x >= $x0 && $x <= $x1} { lappend xs $x }
    }
    if {$xs eq {}} { set xs [list [expr {($x0 + $x1) / 2}]] }
    set added 0
    for {set j 1} {$j < $spare_grid_rows} {incr j} {
        set y [expr {$core_bottom + $j * $grid_pitch_y}]
        if {$y < $y0 || $y > $y1} continue
        foreach x $xs {
            set key [format "%.3f %.3f" $x $y]
            if {[dict exists $placed_control $key]} continue
            dict set placed_control $key 1
            lappend sites [list $x $y $name]
            incr added
        }
    }
    puts [format "Spare control region %-9s %6.1f %6.1f %6.1f %6.1f  %d groups" $name {*}$box $added]
}

# Clocks
# Spare flops near the APB registers take apb_clk, all others clk.
lassign [dict get $control_regions apb] apb_x0 apb_y0 apb_x1 apb_y1
set site_list {}
foreach site $sites {
    lassign $site x y kind
    set near_apb [expr {abs($x - ($apb_x0 + $apb_x1) / 2) <= ($apb_x1 - $apb_x0 + $spare_column_pitch) / 2
                        && abs($y - ($apb_y0 + $apb_y1) / 2) <= ($apb_y1 - $apb_y0 + $grid_pitch_y) / 2}]
    lappend site_list [format "%.3f %.3f %s %s" $x $y $kind [expr {$near_apb ? "apb_clk" : "clk"}]]
}
odb::dbStringProperty_create $block spare_sites [join $site_list ";"]
puts "Spare sites: [llength $site_list] ($base_count on the grid, [expr {[llength $site_list] - $base_count}] in control regions)"
