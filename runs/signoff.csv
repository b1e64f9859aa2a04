name,figure,value
mmse,bench_steady_from_ns,8416.35
mmse,bench_steady_to_ns,47063.4
mmse,bench_subband_cycles,2384
mmse,bench_waiting_subbands_max,3
mmse,cell_area_um2,15493.2
mmse,core_area_um2,29564.7
mmse,die_area_um2,31078.7
mmse,excepted_endpoints,556
mmse,exceptions,18
mmse,hold_slack_ns,0.010116
mmse,max_delays_ns,10.8138
mmse,period_ns,0.8138
mmse,power_mw,190.688
mmse,setup_slack_ns,0.012949
mmse,synth_cells,89442
mmse,timed_endpoints,68812
mmse,wire_length_um,984261
