name,figure,value
bsa_slice,bench_cycles,12061
bsa_slice,bench_dropped_pulses,0
bsa_slice,bench_frame_cycles,256
bsa_slice,cell_area_um2,272209
bsa_slice,core_area_um2,817541
bsa_slice,die_area_um2,833381
bsa_slice,excepted_endpoints,4888
bsa_slice,exceptions,8
bsa_slice,hold_slack_ns,0.021839
bsa_slice,max_delays_ns,7.353
bsa_slice,period_ns,7.353
bsa_slice,power_mw,31.2467
bsa_slice,setup_slack_ns,0.113287
bsa_slice,synth_cells,10303
bsa_slice,timed_endpoints,15030
bsa_slice,wire_length_um,908672
bsa_top,bench_cycles,12061
bsa_top,bench_dropped_pulses,0
bsa_top,bench_frame_cycles,256
bsa_top,cell_area_um2,756726
bsa_top,core_area_um2,4.55775e+06
bsa_top,die_area_um2,4.59433e+06
bsa_top,excepted_endpoints,9494
bsa_top,exceptions,16
bsa_top,hold_slack_ns,0.037347
bsa_top,max_delays_ns,7.353
bsa_top,period_ns,7.353
bsa_top,power_mw,156.365
bsa_top,setup_slack_ns,0.138696
bsa_top,synth_cells,20569
bsa_top,timed_endpoints,43560
bsa_top,wire_length_um,3.35804e+06
bsa_top_def_state,bench_cycles,12061
bsa_top_def_state,bench_dropped_pulses,0
bsa_top_def_state,bench_frame_cycles,256
bsa_top_def_state,cell_area_um2,737586
bsa_top_def_state,core_area_um2,4.55775e+06
bsa_top_def_state,die_area_um2,4.59433e+06
bsa_top_def_state,excepted_endpoints,9588
bsa_top_def_state,exceptions,16
bsa_top_def_state,hold_slack_ns,0.038651
bsa_top_def_state,max_delays_ns,7.353
bsa_top_def_state,period_ns,7.353
bsa_top_def_state,power_mw,154.782
bsa_top_def_state,setup_slack_ns,0.044895
bsa_top_def_state,synth_cells,20529
bsa_top_def_state,timed_endpoints,43539
bsa_top_def_state,wire_length_um,3.19813e+06
