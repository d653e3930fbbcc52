LANE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LANE_SCRIPTS := $(abspath $(LANE_FLOW)/../scripts)
LANE_ROOT := $(abspath $(LANE_FLOW)/../..)

export DESIGN_NAME = fau_lane
export DESIGN_NICKNAME = fau_lane
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(LANE_NETLIST)
export SDC_FILE = $(LANE_ROOT)/constraints/fau_lane_1200/func.sdc

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# the platform's list, and the flops and latches that have no scan twin
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# floorplan: release 1.1's outline, so that the grade is a drop-in, with the
# pins and grid of the plan
export CORE_AREA = 0.540 0.540 98.280 27.540
export DIE_AREA = 0 0 98.820 28.080
export FOOTPRINT_TCL = $(LANE_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(LANE_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(LANE_SCRIPTS)/pdn.tcl

# routing: M7 stays free for the top's clock trunk and straps
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(LANE_SCRIPTS)/scan_stitch.tcl

# clock tree
# the skew bound keeps the tree builder from spending skew on timing, and the
# slew aim keeps clock pins well under the 60 ps that sign-off allows at TT
export CTS_ARGS = -max_skew 25 -max_slew 45
export SKIP_CTS_REPAIR_TIMING = 1
export LANE_SDC = $(LANE_ROOT)/constraints/fau_lane_1200/func.sdc
export POST_CTS_TCL = $(LANE_SCRIPTS)/clock_tree.tcl

# repair at SS and FF
# hold is repaired 15 ps past zero, because hold inside a partition reads a
# few ps worse in the top's flat timing
export HOLD_SLACK_MARGIN = 15
