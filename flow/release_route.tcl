# Release register ECO: routes of the changed nets, with every other wire held

source flow/settings.tcl
source flow/route_settings.tcl
set_thread_count $threads

foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a} {
    read_lef $platform_dir/lef/$lef.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $build_dir/connect.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Layers of the fix
# M1 to M4 and their vias: the pins of the spares and of the APB cells are
# on M1, and the APB nets that the fix reroutes already run up to M4.
set fix_bottom_layer M2
set fix_top_layer M4
set window_margin 20.0

set changed [dict create]
foreach name [split [string trim [read [open $build_dir/changed_nets.txt]]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    dict set changed $name $net
}

# Window of the fix: the pins of the changed nets and a margin
set xmin ""
foreach net [dict values $changed] {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {$xmin eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xmin ymin xmax ymax
        }
        set xmin [expr {min($xmin, [$box xMin])}]
        set ymin [expr {min($ymin, [$box yMin])}]
        set xmax [expr {max($xmax, [$box xMax])}]
        set ymax [expr {max($ymax, [$box yMax])}]
    }
}
set margin [expr {round($window_margin * $dbu)}]
set window [list [expr {$xmin - $margin}] [expr {$ymin - $margin}] [expr {$xmax + $margin}] [expr {$ymax + $margin}]]
puts [format "Fix window: (%.1f, %.1f) to (%.1f, %.1f) um" {*}[lmap value $window {expr {double($value) / $dbu}}]]

proc overlaps {box window} {
    lassign $window x1 y1 x2 y2
    return [expr {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2}]
}

# Held nets
# The router moves the wires of nets next to the ones it routes, whatever
# their wire type, so every other net becomes special for this session:
# inside the window its wires turn into special shapes of the same size,
# and outside it they go, since the router will not go there. Only the
# changed nets' routes leave this session.
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        if {[overlaps [$wire getBBox] $window]} {
            set special [odb::dbSWire_create $net ROUTED]
            $iterator begin $wire
            while {[$iterator next $shape]} {
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    odb::dbSBox_create $special $via $x $y NONE
                } else {
                    set box [$shape getBox]
                    odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                }
                incr shapes
            }
            incr held
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}
puts "Held nets: $held with $shapes shapes in the window"

# Routes
set_routing_layers -signal $fix_bottom_layer-$fix_top_layer
global_route -verbose
detailed_route -output_drc $build_dir/reports/release_route_drc.rpt \
    -bottom_routing_layer $fix_bottom_layer -top_routing_layer $fix_top_layer -verbose 1

# Every new wire must lie inside the window and on the fix's layers.
set allowed {M1 M2 M3 M4 V1 V2 V3}
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "net [$net getName] has no route" }
    set box [$wire getBBox]
    lassign $window x1 y1 x2 y2
    if {[$box xMin] < $x1 || [$box yMin] < $y1 || [$box xMax] > $x2 || [$box yMax] > $y2} {
        error "net [$net getName] leaves the window"
    }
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
            if {$layer ni $allowed} { error "net [$net getName] has a wire on $layer" }
        }
    }
}
write_def $build_dir/route_scratch.def

# Routes for the fixed database
# The changed nets' wires go out as the router's own sequence of paths,
# points, vias and patches, and as their shapes for a comparison after the
# replay. A DEF of the whole layout would lose nothing either, but the
# database read back from it extracts other resistances on unchanged
# nets, so the fixed layout starts from the 1.3 database itself.
proc shape_list {wire} {
    global iterator shape
    set shapes {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set box [$shape getBox]
        set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $shapes]
}

set decoder [odb::new_dbWireDecoder]
set routes [open $build_dir/routes.txt w]
foreach net [dict values $changed] {
    set steps {}
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch -- $op \
            $::odb::dbWireDecoder_PATH {
                lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            } $::odb::dbWireDecoder_JUNCTION {
                lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]
            } $::odb::dbWireDecoder_POINT {
                lappend steps [list point {*}[$decoder getPoint]]
            } $::odb::dbWireDecoder_POINT_EXT {
                lappend steps [list point_ext {*}[$decoder getPoint_ext]]
            } $::odb::dbWireDecoder_TECH_VIA {
                lappend steps [list tech_via [[$decoder getTechVia] getName]]
            } $::odb::dbWireDecoder_VIA {
                lappend steps [list via [[$decoder getVia] getName]]
            } $::odb::dbWireDecoder_RECT {
                lappend steps [list rect {*}[$decoder getRect]]
            } $::odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            } $::odb::dbWireDecoder_BTERM {
                lappend steps [list bterm [[$decoder getBTerm] getName]]
            } default {
                error "net [$net getName]: no replay for wire step $op"
            }
    }
    puts $routes [list [$net getName] $steps [shape_list [$net getWire]]]
}
close $routes
