BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

include tools/tools.mk

.PHONY: lane-synth lane-floorplan lane-place lane-timing lane-eqcheck lane-early lane-image lane-views
.PHONY: lane-cts lane-grt lane-route lane-final lane-gds lane-signoff lane-routed-image lane-routed-timing
.PHONY: check-floorplan check-floorplan-fails check-connect check-connect-fails
.PHONY: check-clocks check-clocks-fails check-cells check-cells-fails check-scan check-scan-fails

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
LANE_FINAL_DEF := $(LANE)/fau_lane_final.def
LANE_FINAL_NETLIST := $(LANE)/fau_lane_final.v
LANE_GDS := $(LANE)/fau_lane.gds
LANE_EARLY ?= $(LANE)/early
LANE_IMAGE := doc/images/fau_lane_placed.png
LANE_ROUTED_IMAGE := doc/images/fau_lane_routed.png

LANE_SYNTH_KEY := $(call key,$(LANE_RTL) tools/synth.tcl tools/tools.mk $(LANE_FUNC_SDC),$(LANE_PARAMS))
LANE_FLOORPLAN_KEY := $(call key,$(LANE_CONFIG) flow/scripts/outline.tcl flow/scripts/pins.tcl flow/scripts/scan_swap.tcl flow/scripts/pdn.tcl,$(LANE_SYNTH_KEY))
LANE_PLACE_KEY := $(call key,flow/scripts/scan_stitch.tcl flow/scripts/export.tcl,$(LANE_FLOORPLAN_KEY))
LANE_EQUIVALENCE_KEY := $(call key,tools/eqcheck_lane.yaml,$(LANE_PLACE_KEY))
LANE_CTS_KEY := $(call key,flow/scripts/clock_tree.tcl,$(LANE_PLACE_KEY))
LANE_GRT_KEY := $(call key,flow/scripts/report_timing.tcl,$(LANE_CTS_KEY))
LANE_ROUTE_KEY := $(call key,$(LANE_CONFIG),$(LANE_GRT_KEY))
LANE_FINAL_KEY := $(call key,$(LANE_CONFIG),$(LANE_ROUTE_KEY))
LANE_GDS_KEY := $(call key,flow/scripts/gds_pins.py,$(LANE_FINAL_KEY))
LANE_VIEWS_KEY := $(call key,flow/scripts/views.tcl $(LANE_FUNC_SDC),$(LANE_FINAL_KEY))

FLOW_ARGS = LANE_NETLIST=$(abspath $(LANE_NETLIST)) LANE_OUTLINE=$(abspath $(LANE_OUTLINE))

lane-synth: $(LANE_SYNTH)/done.$(LANE_SYNTH_KEY)
lane-floorplan: $(LANE)/floorplan.$(LANE_FLOORPLAN_KEY)
lane-place: $(LANE)/place.$(LANE_PLACE_KEY)
lane-eqcheck: $(LANE)/equivalence/done.$(LANE_EQUIVALENCE_KEY)
lane-views: $(LANE)/views.$(LANE_VIEWS_KEY)
lane-cts: $(LANE)/cts.$(LANE_CTS_KEY)
lane-grt: $(LANE)/grt.$(LANE_GRT_KEY)
lane-route: $(LANE)/route.$(LANE_ROUTE_KEY)
lane-final: $(LANE)/final.$(LANE_FINAL_KEY)
lane-gds: $(LANE)/gds.$(LANE_GDS_KEY)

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

# clock trees, matched to one insertion delay, and timing repair against the tree
$(LANE)/cts.$(LANE_CTS_KEY): $(LANE)/place.$(LANE_PLACE_KEY)
	rm -f $(LANE)/cts.* $(LANE)/grt.* $(LANE)/route.* $(LANE)/final.* $(LANE)/gds.*
	$(call layout_flow,$(LANE_CONFIG),$(LANE_WORK),do-cts) > $(LANE)/cts.log 2>&1
	touch $@

# timing of a saved stage in one mode at one corner: $(1) stage, $(2) database,
# $(3) constraints, $(4) libraries, $(5) report name, $(6) floors
lane_report = PLATFORM_DIR=$(PLATFORM_DIR) REPORT_STAGE=$(1) REPORT_DB=$(2) REPORT_SDC=$(3) REPORT_LIBS="$(4)" \
  REPORT_OUT=$(LANE)/timing/$(5) $(6) $(call route_script,flow/scripts/report_timing.tcl,$(LANE)/timing/$(5).log)

LANE_LOGS := $(LANE_WORK)/logs/asap7/fau_lane/base

# global routes with repair, judged before detailed routing: no overflow,
# setup at SS within 10 ps and hold met at FF in both modes
$(LANE)/grt.$(LANE_GRT_KEY): $(LANE)/cts.$(LANE_CTS_KEY)
	rm -f $(LANE)/grt.* $(LANE)/route.* $(LANE)/final.* $(LANE)/gds.*
	$(call layout_flow,$(LANE_CONFIG),$(LANE_WORK),do-grt) > $(LANE)/grt.log 2>&1
	awk '/^Total / { overflow = $$NF } END { print "global route overflow:", overflow; exit overflow != 0 }' $(LANE_LOGS)/5_1_grt.log
	mkdir -p $(LANE)/timing
	$(call lane_report,global,$(LANE_RESULTS)/5_1_grt.odb,$(LANE_FUNC_SDC),$(SLOW_LIBS),grt_func_slow,REPORT_SETUP_FLOOR=-10)
	$(call lane_report,global,$(LANE_RESULTS)/5_1_grt.odb,$(LANE_FUNC_SDC),$(FAST_LIBS),grt_func_fast,REPORT_HOLD_FLOOR=0)
	$(call lane_report,global,$(LANE_RESULTS)/5_1_grt.odb,$(LANE_SHIFT_SDC),$(FAST_LIBS),grt_shift_fast,REPORT_HOLD_FLOOR=0)
	tail -n 3 $(LANE)/timing/grt_*.log
	touch $@

# detailed routes and filler cells
$(LANE)/route.$(LANE_ROUTE_KEY): $(LANE)/grt.$(LANE_GRT_KEY)
	rm -f $(LANE)/route.* $(LANE)/final.* $(LANE)/gds.*
	$(call layout_flow,$(LANE_CONFIG),$(LANE_WORK),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc) > $(LANE)/route.log 2>&1
	grep -h 'Number of violations\|Total wire length =' $(LANE_LOGS)/5_2_route.log | tail -n 2
	touch $@

# final database, its DEF (written by the router) and netlist for sign-off
$(LANE)/final.$(LANE_FINAL_KEY): $(LANE)/route.$(LANE_ROUTE_KEY)
	rm -f $(LANE)/final.* $(LANE)/gds.*
	$(call layout_flow,$(LANE_CONFIG),$(LANE_WORK),do-finish) > $(LANE)/final.log 2>&1
	cp $(LANE_RESULTS)/6_final.def $(LANE_FINAL_DEF)
	cp $(LANE_RESULTS)/6_final.v $(LANE_FINAL_NETLIST)
	touch $@

# the flow's GDS merge, pin shapes copied to the drawing datatype
$(LANE)/gds.$(LANE_GDS_KEY): $(LANE)/final.$(LANE_FINAL_KEY)
	rm -f $(LANE)/gds.*
	$(call layout_flow,$(LANE_CONFIG),$(LANE_WORK),do-gds) > $(LANE)/gds.log 2>&1
	$(PYTHON) flow/scripts/gds_pins.py $(LANE_RESULTS)/6_final.gds $(LANE_GDS)
	touch $@

# setup and hold of the placed partition at SS, one session a mode
lane-timing: lane-place
	mkdir -p $(LANE)/timing
	PLATFORM_DIR=$(PLATFORM_DIR) REPORT_LIBS="$(SLOW_LIBS)" REPORT_DB=$(LANE_RESULTS)/3_place.odb REPORT_SDC=$(LANE_FUNC_SDC) \
	  REPORT_OUT=$(LANE)/timing/func_slow $(call route_script,flow/scripts/report_timing.tcl,$(LANE)/timing/func_slow.log)
	PLATFORM_DIR=$(PLATFORM_DIR) REPORT_LIBS="$(SLOW_LIBS)" REPORT_DB=$(LANE_RESULTS)/3_place.odb REPORT_SDC=$(LANE_SHIFT_SDC) \
	  REPORT_OUT=$(LANE)/timing/shift_slow $(call route_script,flow/scripts/report_timing.tcl,$(LANE)/timing/shift_slow.log)
	tail -n 3 $(LANE)/timing/func_slow.log $(LANE)/timing/shift_slow.log

# setup and hold of the routed partition on extracted wires, at SS and FF
lane-routed-timing: lane-final
	mkdir -p $(LANE)/timing
	$(call lane_report,routed,$(LANE_RESULTS)/6_final.odb,$(LANE_FUNC_SDC),$(SLOW_LIBS),routed_func_slow)
	$(call lane_report,routed,$(LANE_RESULTS)/6_final.odb,$(LANE_FUNC_SDC),$(FAST_LIBS),routed_func_fast)
	$(call lane_report,routed,$(LANE_RESULTS)/6_final.odb,$(LANE_SHIFT_SDC),$(SLOW_LIBS),routed_shift_slow)
	$(call lane_report,routed,$(LANE_RESULTS)/6_final.odb,$(LANE_SHIFT_SDC),$(FAST_LIBS),routed_shift_fast)
	tail -n 3 $(LANE)/timing/routed_*.log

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

# the routed partition at the same size and colours
lane-routed-image: lane-final
	IMAGE_LEFS="$(CELL_LEFS)" IMAGE_DEF=$(LANE_FINAL_DEF) IMAGE_FILE=$(LANE)/fau_lane_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/scripts/image.tcl > $(LANE)/routed_image.log 2>&1
	convert $(LANE)/fau_lane_routed.png -colors 16 $(LANE_ROUTED_IMAGE)

# abstract and one timing view a corner from the routed partition, each corner
# in a session of its own so that no view takes another corner's clock-to-output
lane_view = VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_DB=$(LANE_RESULTS)/6_final.odb VIEW_SDC=$(LANE)/fau_lane_views.sdc \
  VIEW_DIR=$(LANE) PLATFORM_DIR=$(PLATFORM_DIR) $(call route_script,flow/scripts/views.tcl,$(LANE)/views_$(1).log)

$(LANE)/views.$(LANE_VIEWS_KEY): $(LANE)/final.$(LANE_FINAL_KEY)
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

# supply pins connected and macros legal in the placed partition
connect_check = CONNECT_LEFS="$(CELL_LEFS)" CONNECT_DEF=$(1) $(call route_script,scripts/check_connect.tcl,$(2))

check-connect: lane-place
	$(call connect_check,$(LANE_PLACED_DEF),$(LANE)/connect.log)
	grep -h '^connect:' $(LANE)/connect.log

check-connect-fails: lane-place
	sed -f tests/cases/supply_cut.sed $(LANE_PLACED_DEF) > $(LANE)/connect_cut.def
	! $(call connect_check,$(LANE)/connect_cut.def,$(LANE)/connect_fails.log)
	grep -q '^connect: FAIL supply pin' $(LANE)/connect_fails.log

# clock trees of the routed partition, one corner a session
lane_clocks = PLATFORM_DIR=$(PLATFORM_DIR) CLOCKS_CORNER=$(1) CLOCKS_LIBS="$(2)" $(3) \
  $(call route_script,scripts/check_clocks.tcl,$(4))

check-clocks: lane-final
	$(call lane_clocks,slow,$(SLOW_LIBS),CLOCKS_DB=$(LANE_RESULTS)/6_final.odb CLOCKS_SDC=$(LANE_FUNC_SDC) \
	  CLOCKS_SPEF=$(LANE)/clocks_slow.spef,$(LANE)/clocks_slow.log)
	$(call lane_clocks,fast,$(FAST_LIBS),CLOCKS_DB=$(LANE_RESULTS)/6_final.odb CLOCKS_SDC=$(LANE_FUNC_SDC) \
	  CLOCKS_SPEF=$(LANE)/clocks_fast.spef,$(LANE)/clocks_fast.log)
	grep -h '^clocks:' $(LANE)/clocks_slow.log $(LANE)/clocks_fast.log

check-clocks-fails:
	mkdir -p $(LANE)
	! $(call lane_clocks,slow,$(SLOW_LIBS),CLOCKS_LEFS="$(CELL_LEFS)" CLOCKS_NETLIST=tests/cases/fau_lane_clock_late_half.v \
	  CLOCKS_SDC=tests/cases/fau_lane_clock_late_half.sdc,$(LANE)/clocks_fails.log)
	grep -q '^clocks: FAIL gap' $(LANE)/clocks_fails.log

# SLVT share and utilization of the routed partition
# utilization is held under 70% so that an ECO still finds room in the rows
CHECK_CELLS = $(PYTHON) scripts/check_cells.py --lef $(CELL_LEFS) --max-slvt 0.35 --max-utilization 0.70

check-cells: lane-final
	$(CHECK_CELLS) --def $(LANE_FINAL_DEF)

check-cells-fails:
	mkdir -p $(LANE)
	! $(CHECK_CELLS) --def tests/cases/fau_lane_slvt_heavy.def > $(LANE)/check_cells_fails.log 2>&1
	grep -q 'FAIL slvt_share' $(LANE)/check_cells_fails.log

# scan shift through both chains of the routed netlist
SCAN_BENCH = $(PYTHON) scripts/scan_shift.py --models $(PLATFORM_DIR)/verilog/stdcell --chains 2

check-scan: lane-final
	$(SCAN_BENCH) --netlist $(LANE_FINAL_NETLIST) --out $(LANE)/scan
	$(call simulate_netlist,$(LANE)/scan/files.f,scan_tb,$(LANE)/scan/scan.log)
	grep '^scan:' $(LANE)/scan/scan.log
	grep -q '^scan: PASS' $(LANE)/scan/scan.log

check-scan-fails: lane-final
	mkdir -p $(LANE)/scan_cut
	sed -f tests/cases/scan_chain_cut.sed $(LANE_FINAL_NETLIST) > $(LANE)/scan_cut/netlist.v
	$(SCAN_BENCH) --netlist $(LANE)/scan_cut/netlist.v --out $(LANE)/scan_cut
	! $(call simulate_netlist,$(LANE)/scan_cut/files.f,scan_tb,$(LANE)/scan_cut/scan.log)
	grep -q '^scan: FAIL' $(LANE)/scan_cut/scan.log

# whole sign-off of the routed partition and its own checks
# the run takes many minutes and much memory, so only one goes at a time
LANE_SIGNOFF ?= $(BUILD)/signoff/fau_lane

lane-signoff: lane-gds check-clocks check-cells check-scan
	signoff run signoff/fau_lane.toml -j $(THREADS) --out $(LANE_SIGNOFF) > $(LANE)/signoff.log 2>&1; \
	  status=$$?; tail -n 1 $(LANE)/signoff.log; exit $$status

# top level
-include tools/top.mk


# continuous integration: the functional checks on the sources, the partition
# through global placement with its equivalence, early sign-off and floorplan
# checks, and the top's early sign-off on its synthesized netlist, which uses
# views of the placed partition
CI := $(BUILD)/ci
LANE_PLACED_VIEWS := $(LANE)/placed_views
LANE_PLACED_VIEWS_KEY := $(call key,flow/scripts/views.tcl $(LANE_FUNC_SDC),$(LANE_PLACE_KEY))

.PHONY: ci ci-function ci-lane ci-top lane-placed-views

lane_placed_view = VIEW_PLACED=1 VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_DB=$(LANE_RESULTS)/3_place.odb VIEW_SDC=$(LANE)/fau_lane_views.sdc \
  VIEW_DIR=$(LANE_PLACED_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) $(call route_script,flow/scripts/views.tcl,$(LANE_PLACED_VIEWS)/views_$(1).log)

lane-placed-views: $(LANE_PLACED_VIEWS)/done.$(LANE_PLACED_VIEWS_KEY)

$(LANE_PLACED_VIEWS)/done.$(LANE_PLACED_VIEWS_KEY): $(LANE)/place.$(LANE_PLACE_KEY)
	rm -rf $(LANE_PLACED_VIEWS)
	mkdir -p $(LANE_PLACED_VIEWS)
	grep -v set_driving_cell $(LANE_FUNC_SDC) > $(LANE)/fau_lane_views.sdc
	$(call lane_placed_view,slow,$(SLOW_LIBS))
	$(call lane_placed_view,typical,$(TYPICAL_LIBS))
	$(call lane_placed_view,fast,$(FAST_LIBS))
	touch $@

ci: ci-function ci-lane ci-top

ci-function:
	signoff run signoff/fau_lane.toml --only lock,design --out $(CI)/lane_function
	signoff run signoff/fau_top.toml --only lock,design,bench,mutants --out $(CI)/top_function

ci-lane: lane-place check-connect check-connect-fails lane-eqcheck lane-early check-floorplan check-floorplan-fails

ci-top: lane-placed-views
	$(MAKE) --no-print-directory top-synth TOP_BUILD=$(CI) LANE_VIEWS=$(abspath $(LANE_PLACED_VIEWS)) \
	  LANE_VIEWS_DONE=$(LANE_PLACED_VIEWS)/done.$(LANE_PLACED_VIEWS_KEY)
	signoff run signoff/fau_top.toml -D lane=$(LANE_PLACED_VIEWS) --early $(CI)/fau_top/synth/fau_top.v --out $(CI)/top_early
