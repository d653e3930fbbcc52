# scan_clk
# the top's test muxes put scan_clk on both clock trees of the partition
create_clock -name scan_clk -period 10000 [get_ports {clk_core clk_half}]

# margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# environment
set clock_ports [get_ports {clk_core clk_half}]
set data_inputs [get_ports {lane_data* lane_valid lane_fault rst_n ef_pop ef_flush offset_value* cfg_pilot_symbol* cfg_pilot_threshold* scan_en scan_in*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival scan_clk]

# every port from and to the test controller
# 3.0 ns at the chip's pins and 0.5 ns for the top's wires to the partition
set_input_delay {*}$test_outside -max 3500 $data_inputs
set_input_delay {*}$test_outside -min 0 $data_inputs
set_output_delay {*}$test_outside -max 3500 [all_outputs]
set_output_delay {*}$test_outside -min 0 [all_outputs]
