# Timing of a placed or later database in one mode: MMSE_STAGE and MMSE_MODE name them

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads

set stage $env(MMSE_STAGE)
set mode $env(MMSE_MODE)
read_db $build_dir/$stage.odb
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set report $build_dir/reports/${stage}_$mode.rpt
puts [format "Timing %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (ideal clocks)" $stage $mode \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay max -group_path_count 5 -fields {fanout slew cap} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
