# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# scan_mode high selects scan_clk in the clk_core and hclk test muxes
set_case_analysis 1 [get_ports scan_mode]
# scan_en high opens every clock gate and puts every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]

# environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core hclk scan_clk}]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The window memory has a typical view only, so its delays carry 10% either way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
# late side of the same typical-only derate
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# test controller
set test_clock [at_mean_arrival scan_clk]
set test_inputs [get_ports {scan_in* lane_* ahb_*} -filter "direction == input"]
set test_outputs [all_outputs]
set_input_delay {*}$test_clock -max 3000 $test_inputs
set_input_delay {*}$test_clock -min 0 $test_inputs
set_output_delay {*}$test_clock -max 3000 $test_outputs
set_output_delay {*}$test_clock -min 0 $test_outputs

# resets
# rst_n asserts asynchronously and is released through the core reset synchronizer, so its wire is only bounded.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# the reset synchronizer, not the pin, gives the release its hold margin
set_false_path -hold -from [get_ports rst_n]
# hresetn asserts asynchronously and is released through the hclk reset synchronizer, so its wire is only bounded.
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn]
# the reset synchronizer, not the pin, gives the release its hold margin
set_false_path -hold -from [get_ports hresetn]
