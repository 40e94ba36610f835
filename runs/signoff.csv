name,figure,value
hearthstone,bench_capacity_ksps,3194
hearthstone,bench_window_end_ns,3.92125e+06
hearthstone,bench_window_start_ns,3.2104e+06
hearthstone,cell_area_um2,836814
hearthstone,core_area_um2,3.31888e+06
hearthstone,die_area_um2,6.46176e+06
hearthstone,excepted_endpoints,7653
hearthstone,exceptions,29
hearthstone,hold_slack_ns,0.05039
hearthstone,max_delays_ns,48.7
hearthstone,period_ns,8.7
hearthstone,power_mw,84.9326
hearthstone,setup_slack_ns,0.342245
hearthstone,synth_cells,42706
hearthstone,timed_endpoints,33087
hearthstone,wire_length_um,3.12336e+06
