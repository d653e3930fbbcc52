# the functional constraints with clk_half arriving 150 ps after clk_core at
# every register
source constraints/fau_top/func.sdc
set_clock_latency -source 150 [get_clocks clk_half]
