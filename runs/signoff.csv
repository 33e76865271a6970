name,figure,value
bsa_slice,bench_cycles,12031
bsa_slice,bench_dropped_pulses,0
bsa_slice,bench_frame_cycles,256
bsa_slice,cell_area_um2,263413
bsa_slice,core_area_um2,817541
bsa_slice,die_area_um2,833381
bsa_slice,excepted_endpoints,4876
bsa_slice,exceptions,8
bsa_slice,hold_slack_ns,0.032307
bsa_slice,max_delays_ns,7.353
bsa_slice,period_ns,7.353
bsa_slice,power_mw,30.9897
bsa_slice,setup_slack_ns,0.061458
bsa_slice,synth_cells,10303
bsa_slice,timed_endpoints,14960
bsa_slice,wire_length_um,895144
