# Picture of the release register fix on the fixed DEF: MMSE_PICTURE_DEF, MMSE_PICTURE, MMSE_BUILD

source flow/settings.tcl

foreach lef [list asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
                 asap7sc7p5t_28_SL_1x_220121a $macro_master] {
    read_lef $platform_dir/lef/$lef.lef
}
read_def $env(MMSE_PICTURE_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Used spares and changed nets, from the fix stage's report and list
set spares {}
foreach line [split [read [open $build_dir/reports/release_fix.rpt]] "\n"] {
    if {[regexp {^Fix gate \S+\s+\S+\s+on (spare_g\d{3}_\w+)} $line -> spare]} {
        lappend spares $spare
    }
}
set nets [split [string trim [read [open $build_dir/changed_nets.txt]]] "\n"]
if {![llength $spares] || ![llength $nets]} {
    error "no used spare or changed net in $build_dir"
}

# Frame: the used spares and the cells on the changed nets, with a margin
set xs {}
set ys {}
foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
set margin 2.0
set area [list [expr {[tcl::mathfunc::min {*}$xs] / $dbu - $margin}] [expr {[tcl::mathfunc::min {*}$ys] / $dbu - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] / $dbu + $margin}] [expr {[tcl::mathfunc::max {*}$ys] / $dbu + $margin}]]
puts [format "Picture: %d used spares, %d nets, frame %.1f %.1f %.1f %.1f um" [llength $spares] [llength $nets] {*}$area]

# View
# Only the fix's nets are drawn, over the cells without fill. Used spares
# are one highlight colour and the fix's nets another.
set view {}
lappend view {gui::set_display_controls "Instances/Physical/*" visible false}
lappend view {gui::set_display_controls "Nets/*" visible false}
foreach name $spares { lappend view [list gui::highlight_inst $name 0] }
foreach name $nets { lappend view [list gui::highlight_net $name 2] }
lappend view [list save_image -area $area -width 900 $env(MMSE_PICTURE)]
gui::show [join $view "\n"] false
