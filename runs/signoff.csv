name,figure,value
sfu,bench_bist_cycles,5236
sfu,bench_cycles,14179
sfu,bench_lanes,2
sfu,bench_pixels_per_kcycle,499
sfu,bench_window_end_ns,2997
sfu,bench_window_start_ns,957
sfu,cell_area_um2,24988.9
sfu,core_area_um2,87718.4
sfu,die_area_um2,89015.8
sfu,excepted_endpoints,5068
sfu,exceptions,23
sfu,fusion_rate_per_lane,249.5
sfu,hold_slack_ns,0.007814
sfu,max_delays_ns,18.04
sfu,period_ns,0.68
sfu,power_mw,161.415
sfu,setup_slack_ns,0.0212
sfu,synth_cells,106998
sfu,timed_endpoints,281011
sfu,wire_length_um,1.8307e+06
