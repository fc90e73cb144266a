name,figure,value
hj_slice,bench_build_extra_cycles,0
hj_slice,bench_probe_end_ns,3613.53
hj_slice,bench_probe_latency,6
hj_slice,bench_probe_rate,8
hj_slice,bench_probe_start_ns,1544.28
hj_slice,cell_area_um2,2638.48
hj_slice,core_area_um2,11594
hj_slice,die_area_um2,12093.2
hj_slice,excepted_endpoints,4
hj_slice,exceptions,8
hj_slice,hold_slack_ns,0.00234
hj_slice,period_ns,0.9433
hj_slice,power_mw,15.4357
hj_slice,setup_slack_ns,0.037616
hj_slice,synth_cells,13935
hj_slice,timed_endpoints,20636
hj_slice,wire_length_um,121087
hj_top,bench_build_extra_cycles,0
hj_top,bench_probe_end_ns,3613.53
hj_top,bench_probe_latency,6
hj_top,bench_probe_rate,8
hj_top,bench_probe_start_ns,1544.28
hj_top,cell_area_um2,4018.82
hj_top,core_area_um2,126338
hj_top,die_area_um2,128264
hj_top,excepted_endpoints,8252
hj_top,exceptions,32
hj_top,hold_slack_ns,0.00215
hj_top,max_delays_ns,25.7165
hj_top,period_ns,0.9433
hj_top,power_mw,135.371
hj_top,setup_slack_ns,0.012835
hj_top,synth_cells,16819
hj_top,timed_endpoints,36474
hj_top,wire_length_um,366198
