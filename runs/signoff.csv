name,figure,value
hj_slice,bench_build_extra_cycles,0
hj_slice,bench_probe_end_ns,3613.53
hj_slice,bench_probe_latency,6
hj_slice,bench_probe_rate,8
hj_slice,bench_probe_start_ns,1544.28
hj_slice,cell_area_um2,2640.02
hj_slice,core_area_um2,11594
hj_slice,die_area_um2,12093.2
hj_slice,excepted_endpoints,4
hj_slice,exceptions,8
hj_slice,hold_slack_ns,0.002792
hj_slice,period_ns,0.9433
hj_slice,power_mw,15.4278
hj_slice,setup_slack_ns,0.0145
hj_slice,synth_cells,13935
hj_slice,timed_endpoints,20636
hj_slice,wire_length_um,120742
hj_top,bench_build_extra_cycles,0
hj_top,bench_probe_end_ns,3613.53
hj_top,bench_probe_latency,6
hj_top,bench_probe_rate,8
hj_top,bench_probe_start_ns,1544.28
hj_top,cell_area_um2,4023.44
hj_top,core_area_um2,126338
hj_top,die_area_um2,128264
hj_top,excepted_endpoints,8378
hj_top,exceptions,32
hj_top,hold_slack_ns,0.001177
hj_top,max_delays_ns,25.7165
hj_top,period_ns,0.9433
hj_top,power_mw,135.372
hj_top,setup_slack_ns,0.010159
hj_top,synth_cells,17067
hj_top,timed_endpoints,36444
hj_top,wire_length_um,355241
