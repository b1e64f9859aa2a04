name,figure,value
mmse,bench_steady_from_ns,8514.03
mmse,bench_steady_to_ns,47625.1
mmse,bench_subband_cycles,2414
mmse,cell_area_um2,15464.9
mmse,core_area_um2,29564.7
mmse,die_area_um2,31078.7
mmse,excepted_endpoints,556
mmse,exceptions,18
mmse,hold_slack_ns,0.010354
mmse,max_delays_ns,10.8138
mmse,period_ns,0.8138
mmse,power_mw,190.517
mmse,setup_slack_ns,0.015084
mmse,synth_cells,90195
mmse,timed_endpoints,69352
mmse,wire_length_um,964160
