name,figure,value
prattle_sbd,bench_full_end_ns,111837
prattle_sbd,bench_full_start_ns,30941
prattle_sbd,bench_idle_end_ns,134756
prattle_sbd,bench_idle_start_ns,129756
prattle_sbd,bench_lane_samples_per_clock,8
prattle_sbd,cell_area_um2,2.25028e+06
prattle_sbd,core_area_um2,4.75503e+06
prattle_sbd,die_area_um2,4.84921e+06
prattle_sbd,excepted_endpoints,31572
prattle_sbd,exceptions,25
prattle_sbd,hold_slack_ns,0.024326
prattle_sbd,max_delays_ns,68
prattle_sbd,period_ns,8
prattle_sbd,power_mw,231.852
prattle_sbd,setup_slack_ns,-0.794459
prattle_sbd,synth_cells,91249
prattle_sbd,timed_endpoints,86750
prattle_sbd,wire_length_um,9.69108e+06
prattle_sbd-full,bench_full_end_ns,111837
prattle_sbd-full,bench_full_start_ns,30941
prattle_sbd-full,bench_idle_end_ns,135196
prattle_sbd-full,bench_idle_start_ns,130196
prattle_sbd-full,bench_lane_samples_per_clock,8
prattle_sbd-full,cell_area_um2,2.2831e+06
prattle_sbd-full,core_area_um2,4.75503e+06
prattle_sbd-full,die_area_um2,4.84921e+06
prattle_sbd-full,excepted_endpoints,32038
prattle_sbd-full,exceptions,25
prattle_sbd-full,hold_slack_ns,0.031455
prattle_sbd-full,max_delays_ns,68
prattle_sbd-full,period_ns,8
prattle_sbd-full,power_mw,236.084
prattle_sbd-full,setup_slack_ns,-0.589249
prattle_sbd-full,synth_cells,91921
prattle_sbd-full,timed_endpoints,88123
prattle_sbd-full,wire_length_um,9.62676e+06
