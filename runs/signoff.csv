name,figure,value
mmse,bench_steady_from_ns,8416.35
mmse,bench_steady_to_ns,47063.4
mmse,bench_subband_cycles,2384
mmse,bench_waiting_subbands_max,3
mmse,cell_area_um2,15495.6
mmse,core_area_um2,29564.7
mmse,die_area_um2,31078.7
mmse,excepted_endpoints,678
mmse,exceptions,16
mmse,hold_slack_ns,0.006734
mmse,max_delays_ns,10.8138
mmse,period_ns,0.8138
mmse,power_mw,106.863
mmse,setup_slack_ns,0.025569
mmse,synth_cells,89756
mmse,timed_endpoints,69000
mmse,wire_length_um,948388
mmse_eco1,bench_steady_from_ns,8416.35
mmse_eco1,bench_steady_to_ns,47063.4
mmse_eco1,bench_subband_cycles,2384
mmse_eco1,bench_waiting_subbands_max,3
mmse_eco1,cell_area_um2,15518.3
mmse_eco1,core_area_um2,29564.7
mmse_eco1,die_area_um2,31078.7
mmse_eco1,excepted_endpoints,684
mmse_eco1,exceptions,18
mmse_eco1,hold_slack_ns,0.010116
mmse_eco1,max_delays_ns,10.8138
mmse_eco1,period_ns,0.8138
mmse_eco1,power_mw,188.634
mmse_eco1,setup_slack_ns,0.013679
mmse_eco1,synth_cells,89315
mmse_eco1,timed_endpoints,68940
mmse_eco1,wire_length_um,987053
mmse_fast,bench_steady_from_ns,7658.63
mmse_fast,bench_steady_to_ns,42792.3
mmse_fast,bench_subband_cycles,2384
mmse_fast,bench_waiting_subbands_max,3
mmse_fast,cell_area_um2,15523.4
mmse_fast,core_area_um2,29564.7
mmse_fast,die_area_um2,31078.7
mmse_fast,excepted_endpoints,678
mmse_fast,exceptions,16
mmse_fast,hold_slack_ns,0.004171
mmse_fast,max_delays_ns,10.7398
mmse_fast,period_ns,0.7398
mmse_fast,power_mw,115.554
mmse_fast,setup_slack_ns,0.020287
mmse_fast,synth_cells,91717
mmse_fast,timed_endpoints,69000
mmse_fast,wire_length_um,822942
mmse_release,bench_steady_from_ns,8416.35
mmse_release,bench_steady_to_ns,47063.4
mmse_release,bench_subband_cycles,2384
mmse_release,bench_waiting_subbands_max,3
mmse_release,cell_area_um2,15495.6
mmse_release,core_area_um2,29564.7
mmse_release,die_area_um2,31078.7
mmse_release,excepted_endpoints,684
mmse_release,exceptions,18
mmse_release,hold_slack_ns,0.006734
mmse_release,max_delays_ns,10.8138
mmse_release,period_ns,0.8138
mmse_release,power_mw,106.864
mmse_release,setup_slack_ns,0.025569
mmse_release,synth_cells,89603
mmse_release,timed_endpoints,69000
mmse_release,wire_length_um,987784
