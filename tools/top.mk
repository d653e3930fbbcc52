# top level: synthesis with the partition's and the memory's views as cells,
# then the layout flow through placement

.PHONY: top-synth top-floorplan top-place top-timing top-early top-image

TOP_BUILD ?= $(BUILD)
TOP := $(TOP_BUILD)/fau_top
TOP_RTL := rtl/fau_pkg.sv $(sort $(filter-out $(LANE_RTL),$(wildcard rtl/*.sv)))
TOP_FUNC_SDC := constraints/fau_top/func.sdc
TOP_SHIFT_SDC := constraints/fau_top/shift.sdc
TOP_CONFIG := flow/fau_top/config.mk
TOP_FLOW_SCRIPTS := flow/top_scripts
TOP_SYNTH := $(TOP)/synth
TOP_NETLIST := $(TOP_SYNTH)/fau_top.v
TOP_OUTLINE := $(TOP)/outline.mk
TOP_WORK := $(TOP)/flow
TOP_RESULTS := $(TOP_WORK)/results/asap7/fau_top/base
TOP_FLOORPLAN_DEF := $(TOP)/fau_top_floorplan.def
TOP_PLACED_DEF := $(TOP)/fau_top_placed.def
TOP_EARLY ?= $(TOP)/early
TOP_IMAGE := doc/images/fau_top_placed.png

# views of the neighbours: the window memory from the kit, the partition from
# its own build (or from a folder given as LANE_VIEWS, with LANE_VIEWS_DONE empty)
MEMORY_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MEMORY_LIB := $(LIB_DIR)/fakeregfile_128x64.lib
LANE_VIEWS ?= $(abspath $(LANE))
LANE_VIEWS_DONE ?= $(LANE)/views.$(LANE_VIEWS_KEY)
TOP_SLOW_LIBS := $(SLOW_LIBS) $(MEMORY_LIB) $(LANE_VIEWS)/fau_lane_slow.lib
TOP_TYPICAL_LIBS := $(TYPICAL_LIBS) $(MEMORY_LIB) $(LANE_VIEWS)/fau_lane_typical.lib
TOP_FAST_LIBS := $(FAST_LIBS) $(MEMORY_LIB) $(LANE_VIEWS)/fau_lane_fast.lib
TOP_LEFS := $(CELL_LEFS) $(MEMORY_LEF) $(LANE_VIEWS)/fau_lane.lef

# The partition's views enter the key by their own stage key, which is known
# before they exist. Taken by content, a clean build read the key once
# without them and once with them, and rebuilt the top behind its GDS.
TOP_SYNTH_KEY := $(call key,$(TOP_RTL) tools/top_synth.tcl tools/top.mk $(TOP_FUNC_SDC) \
  $(if $(LANE_VIEWS_DONE),,$(LANE_VIEWS)/fau_lane_slow.lib),$(LANE_VIEWS_DONE))
TOP_FLOORPLAN_KEY := $(call key,$(TOP_CONFIG) $(addprefix $(TOP_FLOW_SCRIPTS)/,outline.tcl floorplan.tcl plan.tcl pdn.tcl \
  flow_constraints.tcl open_gates.tcl) flow/scripts/scan_swap.tcl tools/top_floorplan.tcl,$(TOP_SYNTH_KEY))
TOP_PLACE_KEY := $(call key,$(addprefix $(TOP_FLOW_SCRIPTS)/,bands.tcl scan_stitch.tcl) flow/scripts/export.tcl,$(TOP_FLOORPLAN_KEY))

top-synth: $(TOP_SYNTH)/done.$(TOP_SYNTH_KEY)
top-floorplan: $(TOP)/floorplan.$(TOP_FLOORPLAN_KEY)
top-place: $(TOP)/place.$(TOP_PLACE_KEY)

$(TOP_SYNTH)/done.$(TOP_SYNTH_KEY): $(LANE_VIEWS_DONE)
	rm -rf $(TOP_SYNTH)
	mkdir -p $(TOP_SYNTH)
	SYNTH_TOP=fau_top SYNTH_OUT=$(TOP_SYNTH) SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_FUNC_SDC) \
	  SYNTH_LIBS="$(TOP_SLOW_LIBS)" SYNTH_LEFS="$(TOP_LEFS)" SYNTH_THREADS=$(THREADS) \
	  SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_L \
	  $(SYNTHESIS_EXE) tools/top_synth.tcl > $(TOP_SYNTH)/synth.log 2>&1
	grep -h 'FLOW-040' $(TOP_SYNTH)/synth.log
	touch $@

# outline, macros, pins, scan flops, taps and grid
$(TOP)/floorplan.$(TOP_FLOORPLAN_KEY): private FLOW_ARGS = TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
  TOP_OUTLINE=$(abspath $(TOP_OUTLINE)) LANE_VIEWS=$(LANE_VIEWS)
$(TOP)/floorplan.$(TOP_FLOORPLAN_KEY): $(TOP_SYNTH)/done.$(TOP_SYNTH_KEY)
	rm -rf $(TOP)/floorplan.* $(TOP)/place.* $(TOP_WORK)
	OUTLINE_LEFS="$(TOP_LEFS)" OUTLINE_FILE=$(TOP_OUTLINE) \
	  $(call route_script,$(TOP_FLOW_SCRIPTS)/outline.tcl,$(TOP)/outline.log)
	tail -1 $(TOP)/outline.log
	$(call layout_flow,$(TOP_CONFIG),$(TOP_WORK),do-yosys do-1_synth do-floorplan) > $(TOP)/floorplan.log 2>&1
	EXPORT_DB=$(TOP_RESULTS)/2_floorplan.odb EXPORT_DEF=$(TOP_FLOORPLAN_DEF) \
	  $(call route_script,flow/scripts/export.tcl,$(TOP)/export_floorplan.log)
	touch $@

# bands, global placement, scan chains, repair and legal placement
$(TOP)/place.$(TOP_PLACE_KEY): private FLOW_ARGS = TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
  TOP_OUTLINE=$(abspath $(TOP_OUTLINE)) LANE_VIEWS=$(LANE_VIEWS)
$(TOP)/place.$(TOP_PLACE_KEY): $(TOP)/floorplan.$(TOP_FLOORPLAN_KEY)
	rm -rf $(TOP)/place.*
	$(call layout_flow,$(TOP_CONFIG),$(TOP_WORK),do-place) > $(TOP)/place.log 2>&1
	EXPORT_DB=$(TOP_RESULTS)/3_place.odb EXPORT_DEF=$(TOP_PLACED_DEF) \
	  $(call route_script,flow/scripts/export.tcl,$(TOP)/export_place.log)
	touch $@

# setup and hold of the placed top at SS, one session a mode, with the clock
# gates opened for the timer as in the flow
top-timing: top-place
	mkdir -p $(TOP)/timing
	$(foreach mode,func shift,printf 'source %s\nsource %s\n' $(abspath $(TOP_SDC_$(mode))) \
	  $(abspath $(TOP_FLOW_SCRIPTS)/open_gates.tcl) > $(TOP)/timing/$(mode).sdc;)
	$(foreach mode,func shift,PLATFORM_DIR=$(PLATFORM_DIR) REPORT_LIBS="$(TOP_SLOW_LIBS)" \
	  REPORT_DB=$(TOP_RESULTS)/3_place.odb REPORT_SDC=$(TOP)/timing/$(mode).sdc REPORT_OUT=$(TOP)/timing/$(mode)_slow \
	  $(call route_script,flow/scripts/report_timing.tcl,$(TOP)/timing/$(mode)_slow.log);)
	tail -n 3 $(TOP)/timing/func_slow.log $(TOP)/timing/shift_slow.log

# constraints and taps of the placed top
top-early: top-place
	signoff run $(TOP_SIGNOFF_CONFIG) -D lane=$(LANE_VIEWS) --early $(TOP_PLACED_DEF) --out $(TOP_EARLY)

# picture in 16 colours, to keep it small
top-image: top-place
	IMAGE_LEFS="$(TOP_LEFS)" IMAGE_DEF=$(abspath $(TOP_PLACED_DEF)) IMAGE_FILE=$(abspath $(TOP)/placed.png) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(TOP_FLOW_SCRIPTS)/image.tcl > $(TOP)/image.log 2>&1
	convert $(TOP)/placed.png -colors 16 PNG8:$(TOP_IMAGE)

# overflow in a global routing log: the first route may leave at most
# TOP_FIRST_ROUTE_OVERFLOW tracks; the guides that the incremental routes
# after repair leave are reported
define route_overflow
	awk '/^Total / && first == "" { first = $$NF } \
	  /GRT-9010/ && match($$0, /by [0-9]+ tracks/) { left = substr($$0, RSTART + 3, RLENGTH - 10) } \
	  /LPN-0001\] global_route:/ { guides = left + 0; left = 0 } \
	  END { print "global route overflow:", first, "tracks after the first route,", guides, "in the guides"; \
	  exit first > $(TOP_FIRST_ROUTE_OVERFLOW) }' $(1)
endef

# violations left by detailed routing in its log, which must be none
define route_violations
	awk '/Number of violations =/ { left = $$NF + 0 } /Total wire length =/ { length_um = $$(NF - 1) } \
	  END { print "detailed route:", left, "violations,", length_um, "um of wire"; exit left != 0 }' $(1)
endef

# the routed ECO's hold repair pads no end that meets its margin
# Without this the router's repair also pads ends that meet the margin
# narrowly: on the routed top it added about 1,700 buffers to a layout whose
# worst hold slack was already 19.6 ps against a 20 ps margin.
export TOP_HOLD_OPTIONS := -hold_missed_only
