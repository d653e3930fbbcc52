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
fau_lane,power_mw,4.90123
fau_lane,setup_slack_ns,0.040705
fau_lane,synth_cells,6893
fau_lane,timed_endpoints,18998
fau_lane,wire_length_um,55175.2
