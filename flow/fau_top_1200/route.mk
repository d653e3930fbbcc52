# routing: the repair after global routing runs in its hook, behind the
# clocks' retune
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/clock_retune.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/final_rc.tcl

# GDS: the partitions' own, with drawn pins; the window memory has none
export ADDITIONAL_GDS = $(LANE_VIEWS)/fau_lane.gds
export GDS_ALLOW_EMPTY = fake.*
