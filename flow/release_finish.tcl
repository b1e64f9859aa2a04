# Release register ECO: checks and final views of the fixed layout

source flow/settings.tcl
source flow/route_settings.tcl
set_thread_count $threads

read_db $build_dir/connect.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Routes of the changed nets, replayed step by step
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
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

set encoder [odb::new_dbWireEncoder]
set replayed 0
foreach line [split [string trim [read [open $build_dir/routes.txt]]] "\n"] {
    lassign $line name steps shapes
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    if {[$net getWire] ne "NULL"} { error "net $name has wires already" }
    $encoder begin [odb::dbWire_create $net]
    foreach step $steps {
        set arguments [lrange $step 1 end]
        switch -- [lindex $step 0] {
            path { $encoder newPath [$tech findLayer [lindex $arguments 0]] [lindex $arguments 1] }
            junction { $encoder newPath {*}$arguments }
            point { $encoder addPoint {*}$arguments }
            point_ext { $encoder addPoint {*}$arguments }
            tech_via { $encoder addTechVia [$tech findVia [lindex $arguments 0]] }
            via { $encoder addVia [$block findVia [lindex $arguments 0]] }
            rect { $encoder addRect {*}$arguments }
            iterm { $encoder addITerm [[$block findInst [lindex $arguments 0]] findITerm [lindex $arguments 1]] }
            bterm { $encoder addBTerm [$block findBTerm [lindex $arguments 0]] }
            default { error "net $name: unknown wire step $step" }
        }
    }
    $encoder end
    if {[shape_list [$net getWire]] ne $shapes} {
        error "net $name: the replayed wires differ from the routed ones"
    }
    incr replayed
}
puts "Routes replayed: $replayed nets, every shape as routed"

# Wire of each changed net
set dbu [$block getDbUnitsPerMicron]
set lengths {}
foreach line [split [string trim [read [open $build_dir/routes.txt]]] "\n"] {
    set net [$block findNet [lindex $line 0]]
    lappend lengths [list [expr {double([[$net getWire] getLength]) / $dbu}] [$net getName]]
}
set lengths [lsort -real -decreasing -index 0 $lengths]
set wires [open $build_dir/reports/release_wires.rpt w]
foreach entry $lengths {
    puts $wires [format "%8.2f um  %s" {*}$entry]
}
close $wires
set total [tcl::mathop::+ {*}[lmap entry $lengths {lindex $entry 0}]]
puts [format "Fix wires: %d nets, %.1f um in all, the longest %.1f um (%s)" [llength $lengths] $total {*}[lindex $lengths 0]]

# Checks of the whole layout
check_placement
drt::check_drc -output_file $build_dir/reports/release_check.rpt
set check [open $build_dir/reports/release_check.rpt]
set violations [regexp -all -line {^violation type} [read $check]]
close $check
puts "Router violations: $violations"
puts "Antenna violations: [check_antennas -report_file $build_dir/reports/release_antenna.rpt]"

set unconnected 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are left unconnected"
}

# Results
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list {*}$filler_cells $tap_master] $build_dir/final.v
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/final.spef
