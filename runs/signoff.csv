name,figure,value
tpoh,bench_frame_cycles,9720
tpoh,bench_latency_cycles,7
tpoh,cell_area_um2,1.2457e+06
tpoh,core_area_um2,4.85937e+06
tpoh,die_area_um2,4.94742e+06
tpoh,excepted_endpoints,2700
tpoh,exceptions,14
tpoh,hold_slack_ns,0.057143
tpoh,max_delays_ns,57.144
tpoh,period_ns,10
tpoh,power_mw,47.3799
tpoh,setup_slack_ns,1.44909
tpoh,synth_cells,33942
tpoh,timed_endpoints,75652
tpoh,wire_length_um,3.55211e+06
