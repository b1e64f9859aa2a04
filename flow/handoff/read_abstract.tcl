# Read-back of the LEF abstract in a fresh tool run

read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $env(HANDOFF_DIR)/mmse.lef

set master [[ord::get_db] findMaster mmse]
if {$master eq "NULL"} {
    error "the abstract has no macro mmse"
}
set microns [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set signal 0
set supply 0
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} { incr supply } else { incr signal }
}
puts [format "Abstract read: %s %.3f x %.3f um, class %s, %d signal pins, %d supply pins" [$master getName] \
    [expr {[$master getWidth] / $microns}] [expr {[$master getHeight] / $microns}] [$master getType] $signal $supply]
