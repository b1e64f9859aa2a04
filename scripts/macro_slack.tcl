# Worst slack of the paths into and out of the register files and into their
# clock gates' enables, against the whole block's, at one corner:
# MMSE_CORNER (SS or FF), MMSE_LAYOUT, MMSE_SPEF

if {![info exists env(MMSE_BUILD)]} {
    set env(MMSE_BUILD) build/mmse
}
source flow/settings.tcl
source flow/route_settings.tcl
set_thread_count 4
set corner $env(MMSE_CORNER)
set layout $env(MMSE_LAYOUT)
set spef $env(MMSE_SPEF)

proc fail {text} {
    puts "Register file slack: ERROR $text"
    exit 1
}
if {$corner ni {SS FF}} { fail "no corner $corner" }
foreach path [list $layout $spef] {
    if {![file exists $path]} { fail "no $path" }
}

# One corner a session, so that no view mixes the corners' delays
foreach flavour {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
}
read_liberty $lib_dir/$macro_master.lib
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_SL_1x_220121a.lef $macro_master.lef] {
    read_lef $platform_dir/lef/$lef
}
read_def $layout

# The SDC counts port budgets from the mean clock arrival, so the wires come
# first, and again after the SDC, whose port loads come later.
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Register-file pins
set macro_cells [get_cells -filter "ref_name == $macro_master"]
if {[llength $macro_cells] != 15} { fail "[llength $macro_cells] register files, not 15" }
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macro_cells -filter "direction == output"]

proc slack_of {args} {
    set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
    if {![llength $paths]} { fail "no path for $args" }
    set path [lindex $paths 0]
    return [format "%.1f (%s)" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set kind [expr {$corner eq "SS" ? "max" : "min"}]
set block [slack_of -path_delay $kind]
set into [slack_of -path_delay $kind -to $macro_inputs]
set out_of [slack_of -path_delay $kind -from $macro_cells]
puts [format "Register file slack %s %s: block %s ps, into the register files %s ps, out of them %s ps" \
    $corner [expr {$kind eq "max" ? "setup" : "hold"}] $block $into $out_of]

# Register-file clock gates
# Every gate enable must come from registers of the core, never from a port
# in the same cycle.
set gate_cells [get_cells -filter "ref_name =~ ICG*" {*u_read_gate.u_icg *u_write_gate.u_icg}]
if {[llength $gate_cells] != 30} { fail "[llength $gate_cells] register-file clock gates, not 30" }
set enables [get_pins -of_objects $gate_cells -filter "lib_pin_name == ENA"]
set from_ports [find_timing_paths -path_delay $kind -from [all_inputs] -to $enables -group_path_count 1]
if {[llength $from_ports]} { fail "a port reaches [get_full_name [get_property [lindex $from_ports 0] endpoint]]" }
puts [format "Register file gate slack %s %s: enables %s ps, no port reaches an enable" \
    $corner [expr {$kind eq "max" ? "setup" : "hold"}] [slack_of -path_delay $kind -to $enables]]
