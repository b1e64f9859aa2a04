# Detailed routing until the router's check is clean or stops falling: route_report names its reports

# The router ends a call after a few rounds where violations stay beside the
# macros' pins and straps, but a further call goes on from its wires and
# clears most of them. We call it again while the count falls.
lassign $detailed_route_layers bottom_layer top_layer
set violations ""
for {set call 1} {$call <= $detailed_route_calls} {incr call} {
    detailed_route -output_drc $build_dir/reports/${route_report}_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    drt::check_drc -output_file $build_dir/reports/${route_report}_check.rpt
    set check [open $build_dir/reports/${route_report}_check.rpt]
    set count [regexp -all -line {^violation type} [read $check]]
    close $check
    puts "Detailed route call $call: $count violations"
    set falling [expr {$violations eq "" || $count < $violations}]
    set violations $count
    if {$violations == 0 || !$falling} break
}
puts "Router violations: $violations"
