# Read-back of every Liberty model in a fresh tool run

foreach path [lsort [glob $env(HANDOFF_DIR)/mmse_*.lib]] {
    read_liberty $path
    set library [file rootname [file tail $path]]
    set cell [get_lib_cells $library/mmse]
    puts [format "Liberty read: %s, cell %s, %d pins" $library [get_name $cell] [llength [get_lib_pins $library/mmse/*]]]
}
