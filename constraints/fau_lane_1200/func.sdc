# clk_core
create_clock -name clk_core -period 833 [get_ports clk_core]

# clk_half
# the top's root gate passes every second clk_core pulse, so clk_half rises
# with clk_core and is high for clk_core's high phase (edges 1, 2 and 5)
create_clock -name clk_half -period 1666 -waveform {0 416.5} [get_ports clk_half]

# margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# environment
set clock_ports [get_ports {clk_core clk_half}]
set lane_inputs [get_ports {lane_data* lane_valid lane_fault}]
set top_inputs [get_ports {rst_n ef_pop ef_flush offset_value* cfg_pilot_symbol* cfg_pilot_threshold*}]
set test_inputs [get_ports {scan_en scan_in*}]
set core_outputs [get_ports {ef_push ef_fault ef_overflow ef_underrun sym_data* pilot_phase* pilot_lock pilot_error}]
set half_outputs [get_ports {desc_valid desc_frame desc_seq* desc_lane* desc_offset* desc_count* desc_drop}]
set test_outputs [get_ports {scan_out*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $lane_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $top_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $test_inputs
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set half_outside [at_mean_arrival clk_half]

# lanes
# 450 ps at the chip's pins and 50 ps for the top's input buffers in its west strip
set_input_delay {*}$core_outside -max 500 $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs

# advance control, tracker, shadows and reset register of the top
# half the cycle outside, for the top's register, the logic beside it and
# the wire across up to half the die
set_input_delay {*}$core_outside -max 417 $top_inputs
set_input_delay {*}$core_outside -min 0 $top_inputs
set_output_delay {*}$core_outside -max 417 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# descriptors to the tracker
# the tracker's order logic takes most of the clk_half cycle, and the
# partition's side is a register and its wire: 150 ps of the 1,636 ps left
# after the uncertainty
set_output_delay {*}$half_outside -max 1486 $half_outputs
set_output_delay {*}$half_outside -min 0 $half_outputs

# scan ports, also timed while scan_en is low
# The chain ends reach the top's scan_out pins across the die, with 303 ps
# after the top's mean arrival for both; up to 120 ps of that is the top's
# wire, so the partition has 183.
set_input_delay {*}$core_outside -max 417 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 620 $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs
