# Scan flops
# Every DFFHQN becomes the SDFH of the same size and flavour, under the same
# name, on the same nets and in the same group, with SE on scan_en. The
# masters differ in pins, so each instance is made anew rather than swapped.
# Until the chains are stitched after global placement, each SI takes the
# flop's own output, which keeps the pin driven without reaching into other
# logic.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regsub {^DFFHQNx(\d)_} [[$inst getMaster] getName] {SDFHx\1_} twin]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm QN] getNet]
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block ${name}_scan_out]
    }
    set group [$inst getGroup]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    [$scan_flop findITerm CLK] connect $clock_net
    [$scan_flop findITerm D] connect $data_net
    [$scan_flop findITerm QN] connect $output_net
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $output_net
    $scan_flop setLocation {*}$location
    if {$group ne "NULL"} { $group addInst $scan_flop }
    incr swapped
}
global_connect

set plain {}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { lappend plain [$inst getName] }
}
puts $report "Scan swap: $swapped flops replaced, [llength $plain] left without scan: $plain"
