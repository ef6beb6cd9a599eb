name,figure,value
warp_engine,bench_first_sample_cycles,39
warp_engine,bench_one_eye_samples_per_cycle,4.83
warp_engine,bench_samples_per_cycle,6.32
warp_engine,excepted_endpoints,532
warp_engine,exceptions,19
warp_engine,hold_slack_ns,-0.179175
warp_engine,max_delays_ns,6.8
warp_engine,period_ns,1
warp_engine,power_mw,451.573
warp_engine,setup_slack_ns,-0.226062
warp_engine,timed_endpoints,78701
warp_engine,wire_length_um,3.19477e+06
warp_lane,bench_first_sample_cycles,39
warp_lane,bench_one_eye_samples_per_cycle,4.82
warp_lane,bench_samples_per_cycle,6.32
warp_lane,cell_area_um2,3365.73
warp_lane,core_area_um2,5868.16
warp_lane,die_area_um2,6209.91
warp_lane,excepted_endpoints,441
warp_lane,exceptions,23
warp_lane,hold_slack_ns,0.005767
warp_lane,max_delays_ns,19.699
warp_lane,period_ns,1
warp_lane,power_mw,8.90903
warp_lane,setup_slack_ns,0
warp_lane,synth_cells,25945
warp_lane,timed_endpoints,8990
warp_lane,wire_length_um,174799
