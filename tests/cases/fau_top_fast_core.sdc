# the functional constraints with 500 ps of setup uncertainty on clk_core,
# more than any path has to spare
source constraints/fau_top/func.sdc
set_clock_uncertainty -setup 500 [get_clocks clk_core]
