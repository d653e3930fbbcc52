TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_SCRIPTS := $(abspath $(TOP_FLOW)/../top_scripts)
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)

export DESIGN_NAME = fau_top
export DESIGN_NICKNAME = fau_top
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_ROOT)/constraints/fau_top_1200/func.sdc
export POST_SYNTH_TCL = $(TOP_SCRIPTS)/flow_constraints.tcl

# libraries: the memory's single typical view stands at both corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MEMORY_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MEMORY_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(MEMORY_LEF) $(LANE_VIEWS)/fau_lane.lef
export ADDITIONAL_LIBS = $(MEMORY_LIB) $(LANE_VIEWS)/fau_lane_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIB) $(LANE_VIEWS)/fau_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIB) $(LANE_VIEWS)/fau_lane_fast.lib

# the platform's list, and the flops and latches that have no scan twin
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# floorplan: outline from the abstracts, macros and pins by plan, scan flops
include $(TOP_OUTLINE)
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/floorplan.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/tools/top_floorplan.tcl
export PDN_TCL = $(TOP_SCRIPTS)/pdn.tcl

# routing: M8 and M9 carry the supply mesh
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.55
# the timing-driven placer repairs at overflows of 0.3 and 0.18; buffers from
# the first pass were left far from their drivers once the bands had
# contracted, so only the second pass is kept
export GPL_KEEP_OVERFLOW = 0.2
export PRE_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/bands.tcl
# the control registers' logic joins them in their band at the north edge
export PLAN_NORTH_CONES = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/scan_stitch.tcl


# clock tree, and routing to the final layout
include $(TOP_FLOW)/clock.mk
include $(TOP_FLOW)/route.mk
