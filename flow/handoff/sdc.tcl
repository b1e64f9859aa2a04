# Stand-alone SDC of mmse in one mode at one corner, from HANDOFF_MODE and HANDOFF_CORNER

source flow/settings.tcl
source flow/handoff/corner_libraries.tcl
set_thread_count 1
set mode $env(HANDOFF_MODE)
set handoff_dir $env(HANDOFF_DIR)

read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
puts [format "Block constraints %s %s: setup WNS %.2f ps, hold WNS %.2f ps" $mode $corner [worst_slack -max] [worst_slack -min]]

set raw $handoff_dir/work/mmse_${mode}_${corner}_raw.sdc
write_sdc -digits 4 $raw

# Port delays as numbers
# A delay that counts from a reference pin is written against the ideal clock
# edge instead: an input's is later by the clock's mean arrival at the
# registers, an output's earlier by the same.
foreach clock [all_clocks] {
    set mean([get_name $clock]) [mean_clock_arrival [get_name $clock]]
}
set source [open $raw]
set target [open $handoff_dir/mmse_${mode}_$corner.sdc w]
puts $target "# mmse, $mode mode at the $corner corner, written by flow/handoff/sdc.tcl from constraints/$mode.sdc"
puts $target "# on $build_dir/final.odb with final.spef and propagated clocks. Port delays count from the ideal clock"
puts $target [format "# edge and hold the mean clock arrival at the registers at this corner: clk %.2f ps, apb_clk %.2f ps." $mean(clk) $mean(apb_clk)]
set rewritten 0
while {[gets $source line] >= 0} {
    if {[regexp {^(set_(input|output)_delay) ([-0-9.]+) -clock \[get_clocks \{([^\}]+)\}\](.*) -reference_pin \[get_pins \{[^\}]+\}\](.*)$} $line -> command direction delay clock middle rest]} {
        set shift [expr {$direction eq "input" ? $mean($clock) : -$mean($clock)}]
        set line [format "%s %.4f -clock \[get_clocks {%s}\]%s%s" $command [expr {$delay + $shift}] $clock $middle $rest]
        incr rewritten
    }
    if {[string match "*-reference_pin*" $line] || [string match "*at_mean_arrival*" $line] || [regexp {^\s*source\s} $line]} {
        error "a line that needs the block's own scripts is left: $line"
    }
    puts $target $line
}
close $source
close $target
if {!$rewritten} {
    error "no port delay with a reference pin was found in $raw"
}
puts "Stand-alone SDC $mode $corner: $rewritten port delays written as numbers"
