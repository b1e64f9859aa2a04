# Floorplan picture of a routed DEF: MMSE_PICTURE_DEF and MMSE_PICTURE

source flow/settings.tcl

if {![file readable $env(MMSE_PICTURE_DEF)]} {
    error "no layout at $env(MMSE_PICTURE_DEF)"
}
foreach lef [list asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
                 asap7sc7p5t_28_SL_1x_220121a $macro_master] {
    read_lef $platform_dir/lef/$lef.lef
}
read_def $env(MMSE_PICTURE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / $dbu}]
set die_top [expr {[$die yMax] / $dbu}]

# Column rule
# The proc is read from the floorplan's macro script, so that the picture
# sorts cells exactly as the placement regions did.
set macro_script [open flow/macros.tcl]
set macro_text [read $macro_script]
close $macro_script
if {![regexp {\nproc column_of \{name\} \{.*?\n\}\n} $macro_text column_rule]} {
    error "flow/macros.tcl has no proc column_of"
}
eval $column_rule

# Columns west to east
# The viewer has eight highlight groups of fixed colour, one for each column.
# The legend repeats each colour as the viewer fills small cells with it.
set columns {
    west     5 #288728 west      "input link, APB, resets"
    slice0   0 #20e020 "slice 0" "slice 0, lanes 0 and 1"
    slice1   3 #e020e0 "slice 1" "slice 1, lanes 2 and 3"
    factor   2 #20e0e0 factor    "factor column"
    slice2   4 #e02020 "slice 2" "slice 2, lanes 4 and 5"
    slice3   7 #2020e0 "slice 3" "slice 3, lanes 6 and 7"
    corridor 1 #e0e020 bus       "bus corridor"
    east     6 #872887 east      "output link"
}
set stages {
    first  {u_bus_pipe.stage_*}   "stage 1"
    second {u_bus_pipe.bus_out_*} "stage 2"
}
foreach {column group colour label text} $columns {
    set cells($column) {}
    set centres($column) {}
}
set cells(top) {}
foreach {stage pattern label} $stages {
    set stage_x($stage) {}
    set stage_y($stage) {}
}

# Cells
set macros 0
set spare_groups {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[string match spare_g*_tielo $name]} {
        set box [$inst getBBox]
        lappend spare_groups [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
    }
    set column [column_of $name]
    lappend cells($column) [$inst getName]
    if {$column eq "top"} continue
    set box [$inst getBBox]
    lappend centres($column) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    foreach {stage pattern label} $stages {
        if {[string match $pattern $name]} {
            lappend stage_x($stage) [expr {[$box xMax] / $dbu}]
            lappend stage_y($stage) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
    }
}

# What was read
puts [format "Picture of %s: %d macros, %d cells outside the columns" $env(MMSE_PICTURE_DEF) $macros [llength $cells(top)]]
foreach {column group colour label text} $columns {
    puts [format "  %-8s %6d cells" $column [llength $cells($column)]]
}
foreach {stage pattern label} $stages {
    puts [format "  %-8s %6d cells (%s)" $stage [llength $stage_x($stage)] $pattern]
}
puts [format "  spares   %6d groups" [llength $spare_groups]]
if {$macros != 15} {
    error "$macros macros, not 15"
}
foreach {column group colour label text} $columns {
    if {[llength $cells($column)] == 0} {
        error "no cells in column $column"
    }
}
foreach {stage pattern label} $stages {
    if {[llength $stage_x($stage)] == 0} {
        error "no cells in the $stage bus stage"
    }
}
set clock [$block findBTerm clk]
if {$clock eq "NULL"} {
    error "no clk pin"
}
set clock_box [$clock getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]

# View
# Wires, pins and cell contents stay out: every layer is hidden, and so are
# the fill and tap cells. Cells outside the columns (the top level's own
# logic, repair and clock-tree buffers) keep the plain grey outline, and the
# viewer draws the bus stage regions.
set view {}
lappend view {gui::set_display_controls "Layers/*" visible false}
lappend view {gui::set_display_controls "Instances/Physical/*" visible false}
lappend view {
    foreach {column group colour label text} $columns {
        foreach name $cells($column) { gui::highlight_inst $name $group }
    }
}

# Labels on the die
set font_size 9
foreach {column group colour label text} $columns {
    set median [lindex [lsort -real $centres($column)] [expr {[llength $centres($column)] / 2}]]
    lappend view [list add_label -size $font_size -position [list $median -3] -anchor center -color $colour $label]
}
lappend view [list add_label -size $font_size -position [list $clock_x [expr {$die_top + 0.5}]] \
    -anchor "bottom center" -color white "\u25bc"]
lappend view [list add_label -size $font_size -position [list [expr {$clock_x + 2}] [expr {$die_top + 0.5}]] \
    -anchor "bottom left" -color white clk]
foreach {stage pattern label} $stages {
    set position [list [expr {[tcl::mathfunc::max {*}$stage_x($stage)] + 1}] \
                       [expr {([tcl::mathfunc::min {*}$stage_y($stage)] + [tcl::mathfunc::max {*}$stage_y($stage)]) / 2}]]
    lappend view [list add_label -size $font_size -position $position -anchor "left center" -color white $label]
}
foreach spot $spare_groups {
    lappend view [list add_label -size $font_size -position $spot -anchor center -color white "+"]
}

# Legend
set legend [list]
foreach {column group colour label text} $columns {
    lappend legend $colour "\u25a0" $text
}
lappend legend #8a8a8c "\u25a1" "other cells and buffers"
lappend legend white "\u25a1" "register-file macro"
lappend legend #505050 "\u25a0" "bus stage region"
lappend legend white "\u25bc" "clock pin"
lappend legend white "+" "spare cell group"
set legend_x [expr {$die_right + 4}]
set legend_y [expr {$die_top - 4}]
foreach {colour mark text} $legend {
    lappend view [list add_label -size $font_size -position [list $legend_x $legend_y] -anchor "left center" -color $colour $mark]
    lappend view [list add_label -size $font_size -position [list [expr {$legend_x + 4.5}] $legend_y] \
        -anchor "left center" -color #d0d0d0 $text]
    set legend_y [expr {$legend_y - 6}]
}

# Picture
file delete -force $env(MMSE_PICTURE)
lappend view [list save_image -area [list -4 -8 [expr {$die_right + 64}] [expr {$die_top + 8}]] -width 1000 $env(MMSE_PICTURE)]
gui::show [join $view "\n"] false
if {![file exists $env(MMSE_PICTURE)]} {
    error "no picture written to $env(MMSE_PICTURE)"
}
puts "Picture: $env(MMSE_PICTURE)"
