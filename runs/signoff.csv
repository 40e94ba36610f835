name,figure,value
hearthstone,bench_capacity_ksps,3194
hearthstone,bench_window_end_ns,3.92125e+06
hearthstone,bench_window_start_ns,3.2104e+06
hearthstone,cell_area_um2,909013
hearthstone,core_area_um2,3.31888e+06
hearthstone,die_area_um2,6.46176e+06
hearthstone,excepted_endpoints,7531
hearthstone,exceptions,32
hearthstone,hold_slack_ns,0.049478
hearthstone,max_delays_ns,48.7
hearthstone,period_ns,8.7
hearthstone,power_mw,92.7152
hearthstone,setup_slack_ns,0.018553
hearthstone,synth_cells,42755
hearthstone,timed_endpoints,32706
hearthstone,wire_length_um,3.50642e+06
