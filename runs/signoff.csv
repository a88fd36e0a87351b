name,figure,value
prattle_sbd,bench_full_end_ns,111845
prattle_sbd,bench_full_start_ns,30941
prattle_sbd,bench_idle_end_ns,134356
prattle_sbd,bench_idle_start_ns,129356
prattle_sbd,bench_lane_samples_per_clock,8
prattle_sbd,cell_area_um2,1.9734e+06
prattle_sbd,core_area_um2,4.75503e+06
prattle_sbd,die_area_um2,4.84921e+06
prattle_sbd,hold_slack_ns,0.031704
prattle_sbd,period_ns,8
prattle_sbd,power_mw,206.571
prattle_sbd,setup_slack_ns,-1.55971
prattle_sbd,synth_cells,81170
prattle_sbd,wire_length_um,8.48108e+06
