name,figure,value
tpoh,bench_frame_cycles,9720
tpoh,bench_latency_cycles,7
tpoh,cell_area_um2,1.39188e+06
tpoh,core_area_um2,4.85937e+06
tpoh,die_area_um2,4.94742e+06
tpoh,excepted_endpoints,2184
tpoh,exceptions,14
tpoh,hold_slack_ns,0.028715
tpoh,max_delays_ns,57.144
tpoh,period_ns,10
tpoh,power_mw,52.3962
tpoh,setup_slack_ns,0.649005
tpoh,synth_cells,38861
tpoh,timed_endpoints,80132
tpoh,wire_length_um,4.08745e+06
tpoh_eco,bench_frame_cycles,9720
tpoh_eco,bench_latency_cycles,7
tpoh_eco,cell_area_um2,1.39188e+06
tpoh_eco,core_area_um2,4.85937e+06
tpoh_eco,die_area_um2,4.94742e+06
tpoh_eco,eco_instances_touched,0
tpoh_eco,excepted_endpoints,2184
tpoh_eco,exceptions,14
tpoh_eco,hold_slack_ns,0.028715
tpoh_eco,max_delays_ns,64.066
tpoh_eco,period_ns,9.615
tpoh_eco,power_mw,54.3881
tpoh_eco,setup_slack_ns,0.418006
tpoh_eco,synth_cells,38861
tpoh_eco,timed_endpoints,80132
tpoh_eco,wire_length_um,4.08745e+06
tpoh_eco_fix,bench_frame_cycles,9720
tpoh_eco_fix,bench_latency_cycles,7
tpoh_eco_fix,cell_area_um2,1.26091e+06
tpoh_eco_fix,core_area_um2,4.85937e+06
tpoh_eco_fix,die_area_um2,4.94742e+06
tpoh_eco_fix,eco_instances_touched,0
tpoh_eco_fix,excepted_endpoints,2700
tpoh_eco_fix,exceptions,14
tpoh_eco_fix,hold_slack_ns,0.070633
tpoh_eco_fix,max_delays_ns,64.066
tpoh_eco_fix,period_ns,9.615
tpoh_eco_fix,power_mw,50.2869
tpoh_eco_fix,setup_slack_ns,0.982514
tpoh_eco_fix,synth_cells,33956
tpoh_eco_fix,timed_endpoints,75652
tpoh_eco_fix,wire_length_um,3.66137e+06
tpoh_fast,bench_frame_cycles,9720
tpoh_fast,bench_latency_cycles,7
tpoh_fast,cell_area_um2,1.39322e+06
tpoh_fast,core_area_um2,4.85937e+06
tpoh_fast,die_area_um2,4.94742e+06
tpoh_fast,eco_instances_touched,232
tpoh_fast,excepted_endpoints,2184
tpoh_fast,exceptions,14
tpoh_fast,hold_slack_ns,0.059786
tpoh_fast,max_delays_ns,60.4764
tpoh_fast,period_ns,8.333
tpoh_fast,power_mw,62.6544
tpoh_fast,setup_slack_ns,0.022455
tpoh_fast,synth_cells,38861
tpoh_fast,timed_endpoints,80132
tpoh_fast,wire_length_um,4.09223e+06
tpoh_fix,bench_frame_cycles,9720
tpoh_fix,bench_latency_cycles,7
tpoh_fix,cell_area_um2,1.26091e+06
tpoh_fix,core_area_um2,4.85937e+06
tpoh_fix,die_area_um2,4.94742e+06
tpoh_fix,excepted_endpoints,2700
tpoh_fix,exceptions,14
tpoh_fix,hold_slack_ns,0.070633
tpoh_fix,max_delays_ns,57.144
tpoh_fix,period_ns,10
tpoh_fix,power_mw,48.5544
tpoh_fix,setup_slack_ns,1.36751
tpoh_fix,synth_cells,33956
tpoh_fix,timed_endpoints,75652
tpoh_fix,wire_length_um,3.66137e+06
