BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

include tools/tools.mk

.PHONY: lane-synth lane-floorplan lane-place lane-timing lane-eqcheck lane-early lane-image lane-views
.PHONY: check-floorplan check-floorplan-fails

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS := L R SL
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach kind,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(kind)))
SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# a stage's key hashes the content of its inputs, so that a fresh checkout
# with new file dates redoes only what changed
key = $(shell (cat $(1); echo '$(2)') | sha256sum | cut -c1-16)

# lane partition
LANE := $(BUILD)/fau_lane
LANE_RTL := rtl/fau_pkg.sv rtl/fau_elastic_fifo.sv rtl/fau_shifter.sv rtl/fau_marker_search.sv \
  rtl/fau_desc_check.sv rtl/fau_pilot_corr.sv rtl/fau_lane.sv
LANE_PARAMS ?=
LANE_FUNC_SDC := constraints/fau_lane/func.sdc
LANE_SHIFT_SDC := constraints/fau_lane/shift.sdc
LANE_CONFIG := flow/fau_lane/config.mk
LANE_SYNTH := $(LANE)/synth
LANE_NETLIST := $(LANE_SYNTH)/fau_lane.v
LANE_OUTLINE := $(LANE)/outline.mk
LANE_WORK := $(LANE)/flow
LANE_RESULTS := $(LANE_WORK)/results/asap7/fau_lane/base
LANE_FLOORPLAN_DEF := $(LANE)/fau_lane_floorplan.def
LANE_PLACED_DEF := $(LANE)/fau_lane_placed.def
LANE_EARLY ?= $(LANE)/early
LANE_IMAGE := doc/images/fau_lane_placed.png

LANE_SYNTH_KEY := $(call key,$(LANE_RTL) tools/synth.tcl tools/tools.mk $(LANE_FUNC_SDC),$(LANE_PARAMS))
LANE_FLOORPLAN_KEY := $(call key,$(LANE_CONFIG) flow/scripts/outline.tcl flow/scripts/pins.tcl flow/scripts/scan_swap.tcl flow/scripts/pdn.tcl,$(LANE_SYNTH_KEY))
LANE_PLACE_KEY := $(call key,flow/scripts/scan_stitch.tcl flow/scripts/export.tcl,$(LANE_FLOORPLAN_KEY))
LANE_EQUIVALENCE_KEY := $(call key,tools/eqcheck_lane.yaml,$(LANE_PLACE_KEY))
LANE_VIEWS_KEY := $(call key,flow/scripts/views.tcl $(LANE_FUNC_SDC),$(LANE_PLACE_KEY))

FLOW_ARGS = LANE_NETLIST=$(abspath $(LANE_NETLIST)) LANE_OUTLINE=$(abspath $(LANE_OUTLINE))

lane-synth: $(LANE_SYNTH)/done.$(LANE_SYNTH_KEY)
lane-floorplan: $(LANE)/floorplan.$(LANE_FLOORPLAN_KEY)
lane-place: $(LANE)/place.$(LANE_PLACE_KEY)
lane-eqcheck: $(LANE)/equivalence/done.$(LANE_EQUIVALENCE_KEY)
lane-views: $(LANE)/views.$(LANE_VIEWS_KEY)

$(LANE_SYNTH)/done.$(LANE_SYNTH_KEY):
	rm -rf $(LANE_SYNTH)
	mkdir -p $(LANE_SYNTH)
	$(call synthesize,fau_lane,$(LANE_SYNTH),$(LANE_RTL),$(LANE_PARAMS),$(LANE_FUNC_SDC))
	touch $@

# outline, pins, scan flops, taps and grid
$(LANE)/floorplan.$(LANE_FLOORPLAN_KEY): $(LANE_SYNTH)/done.$(LANE_SYNTH_KEY)
	rm -rf $(LANE)/floorplan.* $(LANE)/place.* $(LANE_WORK)
	OUTLINE_LEFS="$(CELL_LEFS)" OUTLINE_NETLIST=$(LANE_NETLIST) OUTLINE_TOP=fau_lane OUTLINE_FILE=$(LANE_OUTLINE) \
	  $(call route_script,flow/scripts/outline.tcl,$(LANE)/outline.log)
	tail -1 $(LANE)/outline.log
	$(call layout_flow,$(LANE_CONFIG),$(LANE_WORK),do-yosys do-1_synth do-floorplan) > $(LANE)/floorplan.log 2>&1
	EXPORT_DB=$(LANE_RESULTS)/2_floorplan.odb EXPORT_DEF=$(LANE_FLOORPLAN_DEF) \
	  $(call route_script,flow/scripts/export.tcl,$(LANE)/export_floorplan.log)
	touch $@

# global placement, scan chains, repair and legal placement
$(LANE)/place.$(LANE_PLACE_KEY): $(LANE)/floorplan.$(LANE_FLOORPLAN_KEY)
	rm -rf $(LANE)/place.*
	$(call layout_flow,$(LANE_CONFIG),$(LANE_WORK),do-place) > $(LANE)/place.log 2>&1
	EXPORT_DB=$(LANE_RESULTS)/3_place.odb EXPORT_DEF=$(LANE_PLACED_DEF) \
	  EXPORT_NETLIST=$(LANE)/fau_lane_placed.v EXPORT_EQUIVALENCE_NETLIST=$(LANE)/fau_lane_placed_functional.v \
	  $(call route_script,flow/scripts/export.tcl,$(LANE)/export_place.log)
	touch $@

# setup and hold of the placed partition at SS, one session a mode
lane-timing: lane-place
	mkdir -p $(LANE)/timing
	PLATFORM_DIR=$(PLATFORM_DIR) REPORT_LIBS="$(SLOW_LIBS)" REPORT_DB=$(LANE_RESULTS)/3_place.odb REPORT_SDC=$(LANE_FUNC_SDC) \
	  REPORT_OUT=$(LANE)/timing/func_slow $(call route_script,flow/scripts/report_timing.tcl,$(LANE)/timing/func_slow.log)
	PLATFORM_DIR=$(PLATFORM_DIR) REPORT_LIBS="$(SLOW_LIBS)" REPORT_DB=$(LANE_RESULTS)/3_place.odb REPORT_SDC=$(LANE_SHIFT_SDC) \
	  REPORT_OUT=$(LANE)/timing/shift_slow $(call route_script,flow/scripts/report_timing.tcl,$(LANE)/timing/shift_slow.log)
	tail -n 3 $(LANE)/timing/func_slow.log $(LANE)/timing/shift_slow.log

# equivalence of the placed netlist, scan held off, with the RTL
$(LANE)/equivalence/done.$(LANE_EQUIVALENCE_KEY): $(LANE)/place.$(LANE_PLACE_KEY)
	rm -rf $(LANE)/equivalence
	mkdir -p $(LANE)/equivalence/in
	cp $(LANE)/fau_lane_placed_functional.v $(LANE)/equivalence/in/netlist.v
	cp -r $(LANE_SYNTH)/hints $(LANE)/equivalence/in/hints
	$(call prove_equal,$(LANE)/equivalence,fau_lane,$(abspath $(LANE_RTL)),$(LANE_PARAMS),clk_core$(comma) clk_half,tools/eqcheck_lane.yaml)
	touch $@

# constraints and taps of the placed partition
lane-early: lane-place
	signoff run signoff/fau_lane.toml --early $(LANE_PLACED_DEF) --out $(LANE_EARLY)

# a small picture: sixteen colours keep it well under 300 KB
lane-image: lane-place
	IMAGE_LEFS="$(CELL_LEFS)" IMAGE_DEF=$(LANE_PLACED_DEF) IMAGE_FILE=$(LANE)/fau_lane_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/scripts/image.tcl > $(LANE)/image.log 2>&1
	convert $(LANE)/fau_lane_placed.png -colors 16 $(LANE_IMAGE)

# abstract and one timing view a corner, each corner in a session of its own
# so that no view takes another corner's clock-to-output
lane_view = VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_DB=$(LANE_RESULTS)/3_place.odb VIEW_SDC=$(LANE)/fau_lane_views.sdc \
  VIEW_DIR=$(LANE) PLATFORM_DIR=$(PLATFORM_DIR) $(call route_script,flow/scripts/views.tcl,$(LANE)/views_$(1).log)

$(LANE)/views.$(LANE_VIEWS_KEY): $(LANE)/place.$(LANE_PLACE_KEY)
	rm -f $(LANE)/views.* $(LANE)/fau_lane.lef $(LANE)/fau_lane_*.lib
	grep -v set_driving_cell $(LANE_FUNC_SDC) > $(LANE)/fau_lane_views.sdc
	$(call lane_view,slow,$(SLOW_LIBS))
	$(call lane_view,typical,$(TYPICAL_LIBS))
	$(call lane_view,fast,$(FAST_LIBS))
	touch $@

# floorplan and scan targets of the placed partition
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --lef $(CELL_LEFS) --floorplan $(LANE_FLOORPLAN_DEF) \
  --placed $(LANE_PLACED_DEF)

check-floorplan: lane-place
	$(CHECK_FLOORPLAN) --config $(LANE_CONFIG)

check-floorplan-fails: lane-place
	! $(CHECK_FLOORPLAN) --config tests/cases/fau_lane_config_m7.mk > $(LANE)/check_floorplan_fails.log 2>&1
	grep -q 'MAX_ROUTING_LAYER' $(LANE)/check_floorplan_fails.log

# top level
-include flow/fau_top.mk
