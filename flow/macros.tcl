# Columns, macros and regions

# Column of each cell
# Cells are sorted into columns by the module path in their names, west to
# east: input link, APB and resets; slice 0 (lanes 0 and 1 with macro 0 of
# every set); slice 1; the factor column (Gram buffers, reciprocal and
# sequencer); slice 2; slice 3; the bus corridor; the output link. The top
# level's own logic joins no column.
set columns {west slice0 slice1 factor slice2 slice3 corridor east}
proc column_of {name} {
    if {[regexp {^gen_lane\[(\d+)\]\.} $name -> lane]} { return slice[expr {$lane / 2}] }
    if {[regexp {^gen_set\[\d+\]\.gen_macro\[(\d+)\]\.} $name -> slice]} { return slice$slice }
    if {[regexp {^(gen_gram|u_recip|u_sequencer)} $name]} { return factor }
    if {[regexp {^(u_in_link|u_apb_regs|u_reset_sync)} $name]} { return west }
    if {[regexp {^u_wt_link\.} $name]} { return east }
    if {[regexp {^u_bus_pipe\.} $name]} { return corridor }
    return top
}

set column_area [dict create]
foreach column [concat $columns top] { dict set column_area $column 0.0 }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set column [column_of [string map {\\ ""} [$inst getName]]]
    dict set column_area $column [expr {[dict get $column_area $column] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Column widths
# Every column but the corridor gets the same cell density. A column with a
# macro stack loses the stack and its halo to it. The corridor keeps its
# fixed width for the bus. The west band keeps at least the tap rule's width,
# since shorter row pieces beside a macro get no tap, and the east band as
# much, so that the output link can stand at the east pins.
set macro_master_object [$db findMaster $macro_master]
set macro_width [expr {[$macro_master_object getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_object getHeight] / double($dbu)}]
set stack_height [expr {3 * $macro_height}]
set stack_keepout [expr {($macro_width + 2 * $macro_halo) * ($stack_height + 2 * $macro_halo)}]
set stacked {slice0 slice1 factor slice2 slice3}
set shared [lsearch -all -inline -not $columns corridor]

set shared_area 0.0
foreach column $shared { set shared_area [expr {$shared_area + [dict get $column_area $column]}] }
set free_area [expr {($core_width - $corridor_width) * $core_height - [llength $stacked] * $stack_keepout}]
set density [expr {$shared_area / $free_area}]
foreach column $shared {
    set keepout [expr {$column in $stacked ? $stack_keepout : 0.0}]
    set width($column) [expr {([dict get $column_area $column] / $density + $keepout) / $core_height}]
}
set width(corridor) $corridor_width
set deficit 0.0
foreach band {west east} {
    set deficit [expr {$deficit + max(0.0, $edge_band_min_width - $width($band))}]
    set width($band) [expr {max($edge_band_min_width, $width($band))}]
}
set inner [expr {$width(slice0) + $width(slice1) + $width(factor) + $width(slice2) + $width(slice3)}]
foreach column {slice0 slice1 factor slice2 slice3} {
    set width($column) [expr {$width($column) * ($inner - $deficit) / $inner}]
}

# Column edges
# Edges snap to 0.432 um, a multiple of both the site and the M5 pitch.
set snap 0.432
set x $core_margin
foreach column $columns {
    set left($column) $x
    set x [expr {$column eq "east" ? $core_margin + $core_width : $x + round($width($column) / $snap) * $snap}]
    set right($column) $x
}
set corridor_left $left(corridor)
set corridor_right $right(corridor)

puts $report [format "Columns at %.1f%% cell density, %.1f um2 of top-level cells aside (cell area um2, x from and to um):" \
    [expr {100 * $density}] [dict get $column_area top]]
foreach column $columns {
    puts $report [format "  %-8s %8.1f %8.2f %8.2f" $column [dict get $column_area $column] $left($column) $right($column)]
}

# Macro stacks
# Slices 0 and 1 keep their macros on the west side, mirrored (MY) so that
# the pins face the lanes; slices 2 and 3 keep them on the east side (R0).
# The Gram macros stand on the west side of the factor column, facing the
# reciprocal and the sequencer. Each stack of three abutted macros is
# centred in the core height, on the 4.32 um grid that rows and M4 tracks
# share.
set stack_bottom [expr {$core_margin + round(($core_height - $stack_height) / 2 / 4.32) * 4.32}]
foreach column {slice0 slice1 factor} {
    set macro_x($column) [expr {$left($column) + $macro_halo}]
    set orientation($column) MY
}
# An R0 macro on the 0.432 um grid has its pins 32 nm off the M5 tracks,
# where a mirrored one has them on the tracks: the router then left about
# 3,100 violations at those pin edges, and none with the R0 stacks 32 nm east
# (runs: Routed block).
set r0_pin_offset 0.032
foreach column {slice2 slice3} {
    set macro_x($column) [expr {floor(($right($column) - $macro_halo - $macro_width) / $snap) * $snap + $r0_pin_offset}]
    set orientation($column) R0
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^gen_gram\[(\d+)\]\.} $name -> level]} {
        set column factor
    } elseif {[regexp {^gen_set\[(\d+)\]\.gen_macro\[(\d+)\]\.} $name -> level slice]} {
        set column slice$slice
    } else {
        error "macro $name belongs to no column"
    }
    set location [list $macro_x($column) [expr {$stack_bottom + $level * $macro_height}]]
    place_macro -macro_name $name -location $location -orientation $orientation($column)
    $inst setPlacementStatus FIRM
    puts $report [format "  %-40s %-4s %8.3f %8.3f" $name $orientation($column) {*}$location]
}

# Regions
# Each slice holds its lanes and its set wrappers in a region of the full
# core height, so the lanes stay beside the macros that feed them, and the
# east band holds the output link beside its pins. The two register stages
# of the sample bus sit in the corridor, the first (stage_*) near the north
# pins and the second (bus_out_*) near the south pins. The placer keeps
# every other cell out of all regions, so the input link, APB and the factor
# logic share the west band and the factor column freely. The column
# regions go again after placement.
proc create_region_group {name left bottom right top} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    return [odb::dbGroup_create $region $name]
}

set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
foreach column {slice0 slice1 slice2 slice3 east} {
    set region_group($column) [create_region_group column_$column $left($column) $core_bottom $right($column) $core_top]
}
set first_bottom [expr {$core_top - $bus_stage_inset - $bus_stage_height / 2}]
set second_bottom [expr {$core_bottom + $bus_stage_inset - $bus_stage_height / 2}]
set region_group(first_stage) [create_region_group bus_first_stage $corridor_left $first_bottom $corridor_right [expr {$first_bottom + $bus_stage_height}]]
set region_group(second_stage) [create_region_group bus_second_stage $corridor_left $second_bottom $corridor_right [expr {$second_bottom + $bus_stage_height}]]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[string match {u_bus_pipe.stage_*} $name]} {
        $region_group(first_stage) addInst $inst
    } elseif {[string match {u_bus_pipe.bus_out_*} $name]} {
        $region_group(second_stage) addInst $inst
    } elseif {[info exists region_group([column_of $name])]} {
        $region_group([column_of $name]) addInst $inst
    }
}
foreach name [lsort [array names region_group]] {
    puts $report [format "  region %-13s %6d cells" $name [llength [$region_group($name) getInsts]]]
}
