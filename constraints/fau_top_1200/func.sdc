# clk_core
create_clock -name clk_core -period 833 [get_ports clk_core]

# clk_half and clk_qtr
# Both are generated on the root clock gates, which pass every second and every fourth core edge.
set half_gate [get_cells -hierarchical -filter "ref_name == ICGx2_ASAP7_75t_R" *u_clock_reset*u_half_gate*]
create_generated_clock -name clk_half \
  -source [get_pins -of_objects $half_gate -filter "name == CLK"] -master_clock clk_core \
  -edges {1 2 5} [get_pins -of_objects $half_gate -filter "name == GCLK"]

# generated on the clk_qtr root gate
set quarter_gate [get_cells -hierarchical -filter "ref_name == ICGx2_ASAP7_75t_R" *u_clock_reset*u_qtr_gate*]
create_generated_clock -name clk_qtr \
  -source [get_pins -of_objects $quarter_gate -filter "name == CLK"] -master_clock clk_core \
  -edges {1 2 9} [get_pins -of_objects $quarter_gate -filter "name == GCLK"]

# hclk
create_clock -name hclk -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# scan_mode low selects clk_core and hclk in the test muxes
set_case_analysis 0 [get_ports scan_mode]
# scan_en low leaves every clock gate to its enable and every scan flop to its data input
set_case_analysis 0 [get_ports scan_en]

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

# lanes from the demapper
set lane_clock [at_mean_arrival clk_core]
set_input_delay {*}$lane_clock -max 450 [get_ports {lane_data* lane_valid* lane_fault*}]
set_input_delay {*}$lane_clock -min 0 [get_ports {lane_data* lane_valid* lane_fault*}]

# fec decoder
set fec_clock [at_mean_arrival clk_core]
set_output_delay {*}$fec_clock -max 500 [get_ports fec_*]
set_output_delay {*}$fec_clock -min 0 [get_ports fec_*]

# ahb-lite fabric
set ahb_clock [at_mean_arrival hclk]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$ahb_clock -max 1000 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 1250 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0 $ahb_outputs

# test ports
# The test controller holds the scan inputs low outside shift mode.
set_case_analysis 0 [get_ports scan_in*]
set scan_clock [at_mean_arrival clk_core]
set_output_delay {*}$scan_clock -max 500 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out*]

# resets
# rst_n asserts asynchronously and is released through the core reset synchronizer, so its wire is only bounded.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# the reset synchronizer, not the pin, gives the release its hold margin
set_false_path -hold -from [get_ports rst_n]
# hresetn asserts asynchronously and is released through the hclk reset synchronizer, so its wire is only bounded.
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
# the reset synchronizer, not the pin, gives the release its hold margin
set_false_path -hold -from [get_ports hresetn]

# hclk and clk_qtr
# hclk is asynchronous. Handshake requests and acknowledges cross through two-flop synchronizers, and the words
# beside them are held until the handshake ends, so each crossing is bounded to one hclk period.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_qtr]
# the same bound from the statistics and status side back to the bus registers
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk_qtr] -to [get_clocks hclk]
# a crossing into clk_qtr has no hold relation to hclk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_qtr]
# a crossing into hclk has no hold relation to clk_qtr
set_false_path -hold -from [get_clocks clk_qtr] -to [get_clocks hclk]
