create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_half -period 2000 -waveform {0 500} [get_ports clk_half]
