# the functional constraints with a source latency of 300 ps on clk_half,
# which puts its registers far behind the clk_core registers they meet
source constraints/fau_top/func.sdc
set_clock_latency -source 300 [get_clocks clk_half]
