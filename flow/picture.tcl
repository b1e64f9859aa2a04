# Picture of a layout from its DEF: MMSE_PICTURE_DEF, MMSE_PICTURE and, for congestion, MMSE_PICTURE_MARKERS

source flow/settings.tcl

foreach lef [list asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
                 asap7sc7p5t_28_SL_1x_220121a $macro_master] {
    read_lef $platform_dir/lef/$lef.lef
}
read_def $env(MMSE_PICTURE_DEF)

# View
# Congestion shows as the global router's markers over the cells' outlines,
# without wires or cell contents.
set view {}
if {[info exists env(MMSE_PICTURE_MARKERS)]} {
    odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $env(MMSE_PICTURE_MARKERS)
    lappend view {gui::select_marker_category [[[ord::get_db] getChip] findMarkerCategory congestion]}
    lappend view {gui::set_display_controls "Layers/*" visible false}
    lappend view {gui::set_display_controls "Nets/*" visible false}
    lappend view {gui::set_display_controls "Instances/StdCells/*" visible false}
    lappend view {gui::set_display_controls "Instances/Physical/*" visible false}
}
lappend view [list save_image -width 800 $env(MMSE_PICTURE)]
gui::show [join $view "\n"] false
