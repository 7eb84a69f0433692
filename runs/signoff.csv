name,figure,value
chert_roi,bench_armed_idle_end_ns,1.62351e+06
chert_roi,bench_armed_idle_start_ns,1.6037e+06
chert_roi,bench_first_sum_cycles,13
chert_roi,bench_frame_cycles,1088
chert_roi,bench_idle_end_ns,1.60291e+06
chert_roi,bench_idle_start_ns,1.5831e+06
chert_roi,bench_image_cycles,1024
chert_roi,bench_lanes,4
chert_roi,bench_last_sum_cycles,76
chert_roi,bench_load_end_ns,1.57185e+06
chert_roi,bench_load_start_ns,1.54106e+06
chert_roi,cell_area_um2,648770
chert_roi,core_area_um2,3.70428e+06
chert_roi,die_area_um2,3.78911e+06
chert_roi,excepted_endpoints,1020
chert_roi,exceptions,24
chert_roi,hold_slack_ns,0.090612
chert_roi,image_lane_cycles,4096
chert_roi,max_delays_ns,9.4
chert_roi,period_ns,9.433
chert_roi,power_mw,99.0054
chert_roi,setup_slack_ns,0.540306
chert_roi,synth_cells,40603
chert_roi,timed_endpoints,15567
chert_roi,wire_length_um,2.55287e+06
