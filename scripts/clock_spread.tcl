# Clock arrival spread at the registers of a final layout, with and without the spare flops

if {![info exists env(MMSE_BUILD)]} {
    set env(MMSE_BUILD) build/mmse
}
source flow/settings.tcl
source flow/route_settings.tcl
set threshold_flavours {RVT LVT SLVT}
source flow/libraries.tcl
set_thread_count 4

set layout $env(MMSE_LAYOUT)
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_SL_1x_220121a.lef $macro_master.lef] {
    read_lef $platform_dir/lef/$lef
}
read_def $layout
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $env(MMSE_SPEF)
set db [ord::get_db]

# Arrivals at the register clock pins, midway between early and late
foreach clock {clk apb_clk} {
    set all {}
    set spares {}
    set others {}
    set leaf_times [dict create]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[[$db findMaster [get_property $cell ref_name]] isBlock]} continue
        set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        set name [get_full_name $cell]
        set leaf [get_full_name [get_nets -of_objects $pin]]
        lappend all [list $time $name]
        if {[string match spare_g* $name]} {
            lappend spares [list $time $name $leaf]
        } else {
            lappend others [list $time $name]
            dict lappend leaf_times $leaf $time
        }
    }
    foreach {label list} [list "all registers" $all "without spare flops" $others] {
        set sorted [lsort -real -index 0 $list]
        lassign [lindex $sorted 0] low low_name
        lassign [lindex $sorted end] high high_name
        puts [format "Clock spread %s, %s: %d registers, %.1f ps, from %.1f (%s) to %.1f (%s)" \
            $clock $label [llength $list] [expr {$high - $low}] $low $low_name $high $high_name]
    }

    # Each spare flop against the registers of its own leaf net
    set worst ""
    foreach spare $spares {
        lassign $spare time name leaf
        if {![dict exists $leaf_times $leaf]} {
            puts "Clock spread $clock: $name is alone on $leaf"
            continue
        }
        set times [dict get $leaf_times $leaf]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set offset [expr {$time - $mean}]
        if {$worst eq "" || abs($offset) > abs([lindex $worst 0])} {
            set worst [list $offset $name $leaf [llength $times]]
        }
    }
    if {$worst ne ""} {
        lassign $worst offset name leaf count
        puts [format "Clock spread %s: %d spare flops; the farthest from its leaf's mean is %s, %+.1f ps against the %d registers of %s" \
            $clock [llength $spares] $name $offset $count $leaf]
    }
}
