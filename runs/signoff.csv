name,figure,value
fau_lane,bench_latency_cycles,11
fau_lane,bench_symbols_per_cycle,64
fau_lane,cell_area_um2,1745.39
fau_lane,core_area_um2,2638.98
fau_lane,die_area_um2,2774.87
fau_lane,excepted_endpoints,0
fau_lane,exceptions,0
fau_lane,hold_slack_ns,0.013269
fau_lane,period_ns,1
fau_lane,power_mw,4.90819
fau_lane,setup_slack_ns,0.040705
fau_lane,synth_cells,6893
fau_lane,timed_endpoints,18998
fau_lane,wire_length_um,55175.2
fau_lane_1200,bench_latency_cycles,11
fau_lane_1200,bench_period_ps,833
fau_lane_1200,bench_symbols_per_cycle,64
fau_lane_1200,cell_area_um2,1737.72
fau_lane_1200,core_area_um2,2638.98
fau_lane_1200,die_area_um2,2774.87
fau_lane_1200,excepted_endpoints,0
fau_lane_1200,exceptions,0
fau_lane_1200,hold_slack_ns,0.013866
fau_lane_1200,period_ns,0.833
fau_lane_1200,power_mw,5.77694
fau_lane_1200,setup_slack_ns,0.022306
fau_lane_1200,synth_cells,6776
fau_lane_1200,timed_endpoints,18998
fau_lane_1200,wire_length_um,54857.8
fau_top,bench_latency_cycles,11
fau_top,bench_symbols_per_cycle,64
fau_top,cell_area_um2,5025.94
fau_top,core_area_um2,69417.1
fau_top,die_area_um2,70567.2
fau_top,excepted_endpoints,160
fau_top,exceptions,17
fau_top,hold_slack_ns,0.012729
fau_top,max_delays_ns,13.5
fau_top,period_ns,1
fau_top,power_mw,179.103
fau_top,setup_slack_ns,0.085046
fau_top,synth_cells,25352
fau_top,timed_endpoints,32473
fau_top,wire_length_um,621743
fau_top_1200,bench_latency_cycles,11
fau_top_1200,bench_period_ps,833
fau_top_1200,bench_symbols_per_cycle,64
fau_top_1200,cell_area_um2,5393.58
fau_top_1200,core_area_um2,69417.1
fau_top_1200,die_area_um2,70567.2
fau_top_1200,excepted_endpoints,160
fau_top_1200,exceptions,17
fau_top_1200,hold_slack_ns,0.012606
fau_top_1200,max_delays_ns,13.333
fau_top_1200,period_ns,0.833
fau_top_1200,power_mw,213.636
fau_top_1200,setup_slack_ns,0.002552
fau_top_1200,synth_cells,27497
fau_top_1200,timed_endpoints,32958
fau_top_1200,wire_length_um,669621
fau_top_1200_eco,bench_latency_cycles,11
fau_top_1200_eco,bench_period_ps,833
fau_top_1200_eco,bench_symbols_per_cycle,64
fau_top_1200_eco,cell_area_um2,5394.44
fau_top_1200_eco,core_area_um2,69417.1
fau_top_1200_eco,die_area_um2,70567.2
fau_top_1200_eco,excepted_endpoints,160
fau_top_1200_eco,exceptions,17
fau_top_1200_eco,hold_slack_ns,0.012651
fau_top_1200_eco,max_delays_ns,13.333
fau_top_1200_eco,period_ns,0.833
fau_top_1200_eco,power_mw,213.638
fau_top_1200_eco,setup_slack_ns,0.002949
fau_top_1200_eco,synth_cells,27413
fau_top_1200_eco,timed_endpoints,32958
fau_top_1200_eco,wire_length_um,670745
fau_top_eco,bench_latency_cycles,11
fau_top_eco,bench_symbols_per_cycle,64
fau_top_eco,cell_area_um2,5306.48
fau_top_eco,core_area_um2,69417.1
fau_top_eco,die_area_um2,70567.2
fau_top_eco,excepted_endpoints,160
fau_top_eco,exceptions,17
fau_top_eco,hold_slack_ns,0.014926
fau_top_eco,max_delays_ns,13.5
fau_top_eco,period_ns,1
fau_top_eco,power_mw,179.284
fau_top_eco,setup_slack_ns,0.061209
fau_top_eco,synth_cells,27122
fau_top_eco,timed_endpoints,32764
fau_top_eco,wire_length_um,683911
