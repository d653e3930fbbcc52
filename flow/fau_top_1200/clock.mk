# clock tree
# clk_core and clk_half run on the plan's trunks, built by script; the tree
# builder takes their east branches and the roots of clk_qtr and hclk, and
# every ratio clock is then matched to the partitions' insertion delay
export PRE_CTS_TCL = $(TOP_SCRIPTS)/clock_trunk.tcl
# The slew aim is sharper than the clock pins need: at 45 ps the builder
# sized a level of the east tree for placement estimates, and routed it came
# out 100 ps slower than its neighbours (clk_core skew 103 ps flat at SS).
export CTS_ARGS = -max_skew 25 -max_slew 35
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(TOP_ROOT)/constraints/fau_top_1200/func.sdc
export POST_CTS_TCL = $(TOP_SCRIPTS)/clock_match.tcl

