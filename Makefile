BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

include tools/tools.mk

.PHONY: lane-synth lane-floorplan lane-place lane-timing lane-equivalence lane-early lane-image lane-views
.PHONY: lane-cts lane-grt lane-route lane-final lane-gds lane-signoff lane-routed-image lane-routed-timing
.PHONY: check-floorplan check-floorplan-fails check-connect check-connect-fails
.PHONY: check-clocks check-clocks-fails check-cells check-cells-fails check-scan check-scan-fails

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS := L R SL
corner_libs = $(foreach vt,$(or $(2),LVT RVT SLVT),$(foreach kind,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(kind)))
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

# flavours that the partition's synthesis maps to, all three if empty
LANE_SYNTH_VTS ?=

LANE_SYNTH_KEY := $(call key,$(LANE_RTL) tools/synth.tcl tools/tools.mk $(LANE_FUNC_SDC),$(LANE_PARAMS)$(LANE_SYNTH_VTS))
LANE_FLOORPLAN_KEY := $(call key,$(LANE_CONFIG) flow/scripts/outline.tcl flow/scripts/pins.tcl flow/scripts/scan_swap.tcl flow/scripts/pdn.tcl,$(LANE_SYNTH_KEY))
LANE_PLACE_KEY := $(call key,flow/scripts/scan_stitch.tcl flow/scripts/export.tcl,$(LANE_FLOORPLAN_KEY))
LANE_EQUIVALENCE_KEY := $(call key,tools/equivalence_lane.yaml,$(LANE_PLACE_KEY))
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
lane-equivalence: $(LANE)/equivalence/done.$(LANE_EQUIVALENCE_KEY)
lane-views: $(LANE)/views.$(LANE_VIEWS_KEY)
lane-cts: $(LANE)/cts.$(LANE_CTS_KEY)
lane-grt: $(LANE)/grt.$(LANE_GRT_KEY)
lane-route: $(LANE)/route.$(LANE_ROUTE_KEY)
lane-final: $(LANE)/final.$(LANE_FINAL_KEY)
lane-gds: $(LANE)/gds.$(LANE_GDS_KEY)

$(LANE_SYNTH)/done.$(LANE_SYNTH_KEY): private SLOW_LIBS = $(call corner_libs,SS,$(LANE_SYNTH_VTS))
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
	$(call prove_equal,$(LANE)/equivalence,fau_lane,$(abspath $(LANE_RTL)),$(LANE_PARAMS),clk_core$(comma) clk_half,tools/equivalence_lane.yaml)
	touch $@

# constraints and taps of the placed partition
lane-early: lane-place
	signoff run $(LANE_SIGNOFF_CONFIG) --early $(LANE_PLACED_DEF) --out $(LANE_EARLY)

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
# the run takes many minutes and much memory, so only one goes at a time;
# SIGNOFF_ARGS=--record writes a run's figures to runs/signoff.csv
LANE_SIGNOFF ?= $(BUILD)/signoff/fau_lane
LANE_SIGNOFF_CONFIG ?= signoff/fau_lane.toml
SIGNOFF_ARGS ?=

lane-signoff: lane-gds check-clocks check-cells check-scan
	signoff run $(LANE_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(LANE_SIGNOFF) > $(LANE)/signoff.log 2>&1; \
	  status=$$?; tail -n 1 $(LANE)/signoff.log; exit $$status

# top level
-include tools/top.mk

TOP_SDC_func = $(TOP_FUNC_SDC)
TOP_SDC_shift = $(TOP_SHIFT_SDC)
TOP_SIGNOFF_CONFIG ?= signoff/fau_top.toml

# top level, clock tree to GDS
.PHONY: top-cts top-grt top-route top-eco top-final top-gds top-routed-timing top-routed-image

TOP_LOGS := $(TOP_WORK)/logs/asap7/fau_top/base
TOP_FINAL_DEF := $(TOP)/final.def
TOP_FINAL_NETLIST := $(TOP)/final.v
TOP_GDS := $(TOP)/final.gds
TOP_ROUTED_IMAGE := doc/images/fau_top_routed.png
# hold slack that the last repair aims for: 5 ps left one shift path 0.6 ps
# short at sign-off, which sets the scan inputs' reference a little apart,
# and 10 ps left the outputs 1.0 ps short in shift mode at FF in the flat
# timing, whose mean-arrival reference register lies 12.5 ps later than the
# top's alone
TOP_ECO_HOLD_MARGIN := 20
# setup slack that it aims for, against the few ps by which sign-off's
# extraction differs from the layout's
TOP_ECO_SETUP_MARGIN := 10
# flavour of the top's buffers ahead of lane inputs that still miss setup
# after the repair, empty for none
TOP_ECO_INPUT_FLAVOUR ?=
TOP_FLOW_ARGS = TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_OUTLINE=$(abspath $(TOP_OUTLINE)) LANE_VIEWS=$(LANE_VIEWS)

TOP_CLOCK_SETTINGS ?= flow/fau_top/clock.mk
TOP_ROUTE_SETTINGS ?= flow/fau_top/route.mk
TOP_CTS_KEY := $(call key,$(TOP_CLOCK_SETTINGS) $(addprefix $(TOP_FLOW_SCRIPTS)/,clock_trunk.tcl clock_match.tcl \
  clock_groups.tcl),$(TOP_PLACE_KEY))
TOP_GRT_KEY := $(call key,$(TOP_ROUTE_SETTINGS) $(TOP_FLOW_SCRIPTS)/clock_retune.tcl flow/scripts/report_timing.tcl,$(TOP_CTS_KEY))
TOP_ROUTE_KEY := $(call key,$(TOP_ROUTE_SETTINGS),$(TOP_GRT_KEY))
# rounds of the script, 1 or 2: the second reads the first's database and
# repairs what the cell moves of the first left (RSZ-0064)
TOP_ECO_ROUNDS ?= 1
TOP_ECO_KEY := $(call key,$(TOP_FLOW_SCRIPTS)/eco.tcl $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC),$(TOP_ROUTE_KEY)$(TOP_ECO_HOLD_MARGIN)$(TOP_ECO_SETUP_MARGIN)$(filter-out 1,$(TOP_ECO_ROUNDS))$(TOP_ECO_INPUT_FLAVOUR))
TOP_FINAL_KEY := $(call key,$(TOP_FLOW_SCRIPTS)/final_rc.tcl,$(TOP_ECO_KEY))
# the partition's GDS enters the key by its stage key, as its views enter the
# synthesis key
LANE_GDS_DONE ?= $(LANE)/gds.$(LANE_GDS_KEY)
TOP_GDS_KEY := $(call key,flow/scripts/gds_pins.py $(if $(LANE_GDS_DONE),,$(LANE_VIEWS)/fau_lane.gds),$(TOP_FINAL_KEY)$(LANE_GDS_DONE))

top-cts: $(TOP)/cts.$(TOP_CTS_KEY)
top-grt: $(TOP)/grt.$(TOP_GRT_KEY)
top-route: $(TOP)/route.$(TOP_ROUTE_KEY)
top-eco: $(TOP)/eco.$(TOP_ECO_KEY)
top-final: $(TOP)/final.$(TOP_FINAL_KEY)
top-gds: $(TOP)/gds.$(TOP_GDS_KEY)

# timing of a saved stage of the top in one mode at one corner: $(1) stage,
# $(2) database, $(3) mode, $(4) libraries, $(5) report name, $(6) folder
# (the top's build folder if empty); the clock gates
# are opened for the timer as in the flow
top_report = mkdir -p $(or $(6),$(TOP))/timing; \
  printf 'source %s\nsource %s\n' $(abspath $(TOP_SDC_$(3))) $(abspath $(TOP_FLOW_SCRIPTS)/open_gates.tcl) \
    > $(or $(6),$(TOP))/timing/$(5).sdc; \
  PLATFORM_DIR=$(PLATFORM_DIR) REPORT_STAGE=$(1) REPORT_DB=$(2) REPORT_SDC=$(or $(6),$(TOP))/timing/$(5).sdc REPORT_LIBS="$(4)" \
  REPORT_OUT=$(or $(6),$(TOP))/timing/$(5) $(call route_script,flow/scripts/report_timing.tcl,$(or $(6),$(TOP))/timing/$(5).log)

# trunks, branch trees, memories on the register tree, matched insertion
# delays and timing repair against the tree
$(TOP)/cts.$(TOP_CTS_KEY): private FLOW_ARGS = $(TOP_FLOW_ARGS)
$(TOP)/cts.$(TOP_CTS_KEY): $(TOP)/place.$(TOP_PLACE_KEY)
	rm -f $(TOP)/cts.* $(TOP)/grt.* $(TOP)/route.* $(TOP)/final.* $(TOP)/gds.*
	$(call layout_flow,$(TOP_CONFIG),$(TOP_WORK),do-cts) > $(TOP)/cts.log 2>&1
	grep -h '^clock trunk:\|^clock match:' $(TOP_LOGS)/4_1_cts.log
	touch $@

# global routes with repair, judged before detailed routing: overflow, and
# setup and hold in both modes at SS and FF
# The first route must end with no overflow. The buffers of the repairs and
# of clock matching that follow are routed incrementally, which left 2 to 30
# tracks on single gcell edges from run to run; detailed routing clears those,
# and its own stage fails on any violation that it leaves.
TOP_FIRST_ROUTE_OVERFLOW := 0

$(TOP)/grt.$(TOP_GRT_KEY): private FLOW_ARGS = $(TOP_FLOW_ARGS)
$(TOP)/grt.$(TOP_GRT_KEY): $(TOP)/cts.$(TOP_CTS_KEY)
	rm -f $(TOP)/grt.* $(TOP)/route.* $(TOP)/final.* $(TOP)/gds.*
	$(call layout_flow,$(TOP_CONFIG),$(TOP_WORK),do-grt) > $(TOP)/grt.log 2>&1
	$(call route_overflow,$(TOP_LOGS)/5_1_grt.log)
	grep -h '^clock match:' $(TOP_LOGS)/5_1_grt.log
	$(call top_report,global,$(TOP_RESULTS)/5_1_grt.odb,func,$(TOP_SLOW_LIBS),grt_func_slow)
	$(call top_report,global,$(TOP_RESULTS)/5_1_grt.odb,func,$(TOP_FAST_LIBS),grt_func_fast)
	$(call top_report,global,$(TOP_RESULTS)/5_1_grt.odb,shift,$(TOP_FAST_LIBS),grt_shift_fast)
	tail -n 3 $(TOP)/timing/grt_*.log
	touch $@

# detailed routes and filler cells
$(TOP)/route.$(TOP_ROUTE_KEY): private FLOW_ARGS = $(TOP_FLOW_ARGS)
$(TOP)/route.$(TOP_ROUTE_KEY): $(TOP)/grt.$(TOP_GRT_KEY)
	rm -f $(TOP)/route.* $(TOP)/final.* $(TOP)/gds.*
	$(call layout_flow,$(TOP_CONFIG),$(TOP_WORK),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc) > $(TOP)/route.log 2>&1
	$(call route_violations,$(TOP_LOGS)/5_2_route.log)
	touch $@

# the last setup and hold misses, in both modes at SS and FF, by a script on
# the routed database; its result stands in a flow variant of its own as the
# filled database that the final report takes up
TOP_ECO := $(TOP)/eco
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/fau_top/eco
TOP_FILL_CELLS := $(foreach flavour,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(flavour)))

# one round of the script: $(1) database, $(2) folder, $(3) settings of the
# last round
TOP_ECO_LAST = $(if $(TOP_ECO_INPUT_FLAVOUR),ECO_INPUT_FLAVOUR=$(TOP_ECO_INPUT_FLAVOUR))
define top_eco_round
	ECO_DB=$(1) ECO_OUT=$(abspath $(2)) ECO_SLOW_LIBS="$(TOP_SLOW_LIBS)" ECO_FAST_LIBS="$(TOP_FAST_LIBS)" \
	  ECO_FUNC_SDC=$(TOP_ECO)/func.sdc ECO_SHIFT_SDC=$(TOP_ECO)/shift.sdc \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  ECO_FILL_CELLS="$(TOP_FILL_CELLS)" LANE_VIEWS=$(LANE_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(3) $(call route_script,$(TOP_FLOW_SCRIPTS)/eco.tcl,$(2)/eco.log)
	grep '^eco:\|^clock match:' $(2)/eco.log
	$(call route_violations,$(2)/eco.log)
endef

$(TOP)/eco.$(TOP_ECO_KEY): $(TOP)/route.$(TOP_ROUTE_KEY)
	rm -f $(TOP)/eco.* $(TOP)/final.* $(TOP)/gds.*
	rm -rf $(TOP_ECO) $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO) $(TOP_ECO_RESULTS)
	$(foreach mode,func shift,printf 'source %s\nsource %s\n' $(abspath $(TOP_SDC_$(mode))) \
	  $(abspath $(TOP_FLOW_SCRIPTS)/open_gates.tcl) > $(TOP_ECO)/$(mode).sdc;)
	$(call top_eco_round,$(TOP_RESULTS)/5_route.odb,$(TOP_ECO),$(if $(filter 2,$(TOP_ECO_ROUNDS)),,$(TOP_ECO_LAST)))
	$(if $(filter 2,$(TOP_ECO_ROUNDS)),mkdir -p $(TOP_ECO)/round2)
	$(if $(filter 2,$(TOP_ECO_ROUNDS)),$(call top_eco_round,$(TOP_ECO)/6_1_fill.odb,$(TOP_ECO)/round2,$(TOP_ECO_LAST)))
	cp $(TOP_ECO)/$(if $(filter 2,$(TOP_ECO_ROUNDS)),round2/)6_1_fill.odb $(TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	touch $@

# final database, its DEF and netlist for sign-off
$(TOP)/final.$(TOP_FINAL_KEY): private FLOW_ARGS = $(TOP_FLOW_ARGS) FLOW_VARIANT=eco
$(TOP)/final.$(TOP_FINAL_KEY): $(TOP)/eco.$(TOP_ECO_KEY)
	rm -f $(TOP)/final.* $(TOP)/gds.*
	$(call layout_flow,$(TOP_CONFIG),$(TOP_WORK),do-6_final.sdc do-6_report) > $(TOP)/final.log 2>&1
	cp $(TOP_ECO_RESULTS)/6_final.def $(TOP_FINAL_DEF)
	cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_FINAL_NETLIST)
	touch $@

# the flow's GDS merge with the partitions' layouts, pin shapes copied to the
# drawing datatype
# The merge reads the partition's GDS, which its views do not need, so the
# partition's own build is taken to GDS first (LANE_GDS_DONE empty with
# LANE_VIEWS given).

$(TOP)/gds.$(TOP_GDS_KEY): private FLOW_ARGS = $(TOP_FLOW_ARGS) FLOW_VARIANT=eco
$(TOP)/gds.$(TOP_GDS_KEY): $(TOP)/final.$(TOP_FINAL_KEY) $(LANE_GDS_DONE)
	rm -f $(TOP)/gds.*
	$(call layout_flow,$(TOP_CONFIG),$(TOP_WORK),do-gds) > $(TOP)/gds.log 2>&1
	$(PYTHON) flow/scripts/gds_pins.py $(TOP_ECO_RESULTS)/6_final.gds $(TOP_GDS)
	touch $@

# setup and hold of the routed top on extracted wires, at SS and FF
top-routed-timing: $(ROUTED_STAGE)
	$(call top_report,routed,$(ROUTED_DB),func,$(TOP_SLOW_LIBS),routed_func_slow,$(ROUTED_DIR))
	$(call top_report,routed,$(ROUTED_DB),func,$(TOP_FAST_LIBS),routed_func_fast,$(ROUTED_DIR))
	$(call top_report,routed,$(ROUTED_DB),shift,$(TOP_SLOW_LIBS),routed_shift_slow,$(ROUTED_DIR))
	$(call top_report,routed,$(ROUTED_DB),shift,$(TOP_FAST_LIBS),routed_shift_fast,$(ROUTED_DIR))
	tail -n 3 $(ROUTED_DIR)/timing/routed_*.log

# the routed top that the own checks, the views and the hand-off read: the
# layout of release 1.0 by default, the functional ECO's with ECO_ROUTED
ROUTED_KEY ?= $(TOP_FINAL_KEY)
ROUTED_STAGE ?= $(TOP)/final.$(TOP_FINAL_KEY)
ROUTED_DB ?= $(TOP_ECO_RESULTS)/6_final.odb
ROUTED_DEF ?= $(TOP_FINAL_DEF)
ROUTED_NETLIST ?= $(TOP_FINAL_NETLIST)
ROUTED_GDS ?= $(TOP_GDS)
ROUTED_GDS_STAGE ?= $(TOP)/gds.$(TOP_GDS_KEY)
ROUTED_DIR ?= $(TOP)
ROUTED_IMAGE ?= $(TOP_ROUTED_IMAGE)
ROUTED_SIGNOFF ?= $(BUILD)/signoff/fau_top

# the top's own checks on the routed layout
.PHONY: check-top-flat check-top-flat-fails check-top-clocks check-top-clocks-fails check-top-cells
.PHONY: check-channels check-channels-fails check-top-scan check-top-scan-fails

# both levels flat in one timer, each with its final netlist and extracted
# wires: $(1) constraints, $(2) cell libraries, $(3) corner, $(4) script,
# $(5) report name
TOP_FLAT := $(ROUTED_DIR)/flat
TOP_SPEF := $(ROUTED_DIR)/timing/routed_func_slow.spef
flat_run = mkdir -p $(TOP_FLAT); \
  printf 'source %s\nsource %s\n' $(abspath $(1)) $(abspath $(TOP_FLOW_SCRIPTS)/open_gates.tcl) > $(TOP_FLAT)/$(5).sdc; \
  FLAT_LEFS="$(CELL_LEFS) $(MEMORY_LEF)" FLAT_LIBS="$(2) $(MEMORY_LIB)" FLAT_TOP=fau_top \
  FLAT_NETLISTS="$(abspath $(ROUTED_NETLIST)) $(LANE_VIEWS)/fau_lane_final.v" \
  FLAT_SPEFS="- $(abspath $(TOP_SPEF)) $(foreach index,0 1 2 3 4 5 6 7,u_lane$(index) $(LANE_VIEWS)/fau_lane_$(3).spef)" \
  FLAT_SDC=$(TOP_FLAT)/$(5).sdc FLAT_NAME="$(5)" FLAT_OUT=$(TOP_FLAT)/$(5) \
  $(call route_script,scripts/$(4).tcl,$(TOP_FLAT)/$(5).log)

# the top's extracted wires, written by its routed timing report
$(TOP_SPEF): $(ROUTED_STAGE)
	$(call top_report,routed,$(ROUTED_DB),func,$(TOP_SLOW_LIBS),routed_func_slow,$(ROUTED_DIR))

check-top-flat: $(TOP_SPEF)
	status=0; \
	$(call flat_run,$(TOP_FUNC_SDC),$(SLOW_LIBS),slow,flat_timing,func_slow) || status=1; \
	$(call flat_run,$(TOP_FUNC_SDC),$(FAST_LIBS),fast,flat_timing,func_fast) || status=1; \
	$(call flat_run,$(TOP_SHIFT_SDC),$(SLOW_LIBS),slow,flat_timing,shift_slow) || status=1; \
	$(call flat_run,$(TOP_SHIFT_SDC),$(FAST_LIBS),fast,flat_timing,shift_fast) || status=1; \
	grep -h '^flat:' $(TOP_FLAT)/func_slow.log $(TOP_FLAT)/func_fast.log $(TOP_FLAT)/shift_slow.log $(TOP_FLAT)/shift_fast.log; \
	exit $$status

check-top-flat-fails: $(TOP_SPEF)
	! ( $(call flat_run,tests/cases/fau_top_fast_core.sdc,$(SLOW_LIBS),slow,flat_timing,fails_fast_core) )
	grep -q '^flat: FAIL' $(TOP_FLAT)/fails_fast_core.log

# the specification's insertion delay, skew and crossing gaps, measured
# flat at SS and FF
check-top-clocks: $(TOP_SPEF)
	status=0; \
	$(call flat_run,$(TOP_FUNC_SDC),$(SLOW_LIBS),slow,flat_clocks,clocks_slow) || status=1; \
	$(call flat_run,$(TOP_FUNC_SDC),$(FAST_LIBS),fast,flat_clocks,clocks_fast) || status=1; \
	grep -h '^clocks:' $(TOP_FLAT)/clocks_slow.log $(TOP_FLAT)/clocks_fast.log; \
	exit $$status

check-top-clocks-fails: $(TOP_SPEF)
	! ( $(call flat_run,tests/cases/fau_top_late_half.sdc,$(SLOW_LIBS),slow,flat_clocks,fails_late_half) )
	grep -q '^clocks: FAIL.*clk_half gap' $(TOP_FLAT)/fails_late_half.log

# SLVT share and utilization of the routed top, macros aside
check-top-cells: $(ROUTED_STAGE)
	$(PYTHON) scripts/check_cells.py --lef $(TOP_LEFS) --max-slvt 0.35 --max-utilization 0.70 --def $(ROUTED_DEF)
	$(PYTHON) scripts/count_hold_buffers.py --netlist $(ROUTED_NETLIST) --macro fakeregfile_128x64 --outputs rdata_out

# hold buffers of the routed top by path class, with the clock arrival
# difference that each class covers, in both modes at FF and SS
.PHONY: top-hold-classes
TOP_HOLD_CLASSES := $(ROUTED_DIR)/hold_classes

top-hold-classes: $(ROUTED_STAGE)
	mkdir -p $(TOP_HOLD_CLASSES)
	$(foreach mode,func shift,printf 'source %s\nsource %s\n' $(abspath $(TOP_SDC_$(mode))) \
	  $(abspath $(TOP_FLOW_SCRIPTS)/open_gates.tcl) > $(TOP_HOLD_CLASSES)/$(mode).sdc;)
	HOLD_DB=$(ROUTED_DB) HOLD_OUT=$(abspath $(TOP_HOLD_CLASSES)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  HOLD_FAST_LIBS="$(TOP_FAST_LIBS)" HOLD_SLOW_LIBS="$(TOP_SLOW_LIBS)" \
	  HOLD_FUNC_SDC=$(TOP_HOLD_CLASSES)/func.sdc HOLD_SHIFT_SDC=$(TOP_HOLD_CLASSES)/shift.sdc \
	  $(call route_script,scripts/hold_classes.tcl,$(TOP_HOLD_CLASSES)/hold_classes.log)
	grep '^hold class:' $(TOP_HOLD_CLASSES)/hold_classes.log

# channels between the stacked partitions
CHECK_CHANNELS = $(PYTHON) scripts/check_channels.py --lef $(TOP_LEFS) --max-channel 12

check-channels: $(ROUTED_STAGE)
	$(CHECK_CHANNELS) --def $(ROUTED_DEF)

check-channels-fails:
	mkdir -p $(TOP)
	! $(CHECK_CHANNELS) --def tests/cases/fau_top_wide_channel.def > $(TOP)/check_channels_fails.log 2>&1
	grep -q '^channels: FAIL' $(TOP)/check_channels_fails.log

# scan shift through all twenty chains, the partitions' netlists flat under
# the top's, scan_clk through the test muxes
TOP_SCAN_BENCH = $(PYTHON) scripts/scan_shift.py --models $(PLATFORM_DIR)/verilog/stdcell --top fau_top \
  --model macros/fakeregfile_128x64.sv --chains 20 --clock scan_clk --tie scan_mode=1 scan_en=1 rst_n=1 hresetn=1 \
  --longest 2000

check-top-scan: $(ROUTED_STAGE)
	$(TOP_SCAN_BENCH) --netlist $(ROUTED_NETLIST) $(LANE_VIEWS)/fau_lane_final.v --out $(ROUTED_DIR)/scan
	$(call simulate_netlist,$(ROUTED_DIR)/scan/files.f,scan_tb,$(ROUTED_DIR)/scan/scan.log)
	grep '^scan:' $(ROUTED_DIR)/scan/scan.log
	grep -q '^scan: PASS' $(ROUTED_DIR)/scan/scan.log

check-top-scan-fails: $(ROUTED_STAGE)
	mkdir -p $(ROUTED_DIR)/scan_cut
	sed -f tests/cases/scan_chain_cut.sed $(ROUTED_NETLIST) > $(ROUTED_DIR)/scan_cut/netlist.v
	$(TOP_SCAN_BENCH) --netlist $(ROUTED_DIR)/scan_cut/netlist.v $(LANE_VIEWS)/fau_lane_final.v --out $(ROUTED_DIR)/scan_cut
	! $(call simulate_netlist,$(ROUTED_DIR)/scan_cut/files.f,scan_tb,$(ROUTED_DIR)/scan_cut/scan.log)
	grep -q '^scan: FAIL' $(ROUTED_DIR)/scan_cut/scan.log

# whole sign-off of the routed top and its own checks, one run at a time
TOP_SIGNOFF ?= $(BUILD)/signoff/fau_top

.PHONY: top-signoff
# the own checks and the hold-class report run to their end and the
# sign-off command runs after them whatever they find; the target fails when
# any of them does
TOP_OWN_CHECKS := check-top-flat check-top-clocks check-top-cells check-channels check-top-scan top-hold-classes

top-signoff: top-gds
	status=0; \
	for check in $(TOP_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	echo $$status > $(TOP)/own_checks.status
	signoff run $(TOP_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(TOP_SIGNOFF) > $(TOP)/signoff.log 2>&1; \
	  status=$$?; tail -n 1 $(TOP)/signoff.log; [ $$status -eq 0 ] && [ "$$(cat $(TOP)/own_checks.status)" = 0 ]

# make signoff builds and signs off RELEASE: 2.1, the grade's ECO on the
# routed top of release 2.0, by default, or 2.0, the 1.2 GHz grade, or 1.1,
# release 1.0's levels and the ECO of release 1.1
RELEASE ?= 2.1

.PHONY: signoff-1.1 signoff-2.0 signoff-2.1
signoff: signoff-$(RELEASE)

# both levels of release 1.0 from a clean checkout to GDS, then the
# functional ECO of release 1.1 on the routed top, with the sign-off command
# and the project's own checks on each; every run goes ahead when an earlier
# one fails, and the target fails when any does
.PHONY: signoff
signoff-1.1:
	status=0; \
	$(MAKE) --no-print-directory lane-signoff || status=1; \
	$(MAKE) --no-print-directory top-signoff check-reset || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

# functional ECO of release 1.1: the patches in eco/ applied to copies of the
# released sources, which stay as they are so that make rebuilds release 1.0;
# release 2.1 sets the ECO_ variables for the grade's own ECO
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_BASE ?= .
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_RELEASED ?= $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.svh macros/*.sv) design.json
ECO_SOURCES_KEY := $(call key,$(ECO_PATCHES) $(ECO_RELEASED) scripts/eco_design.py,$(ECO_BASE_KEY))
ECO_RTL ?= $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_SIGNOFF_CONFIG ?= signoff/fau_top_eco.toml
ECO_ROUTED_IMAGE ?= doc/images/fau_top_eco_routed.png

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_SRC)/done.$(ECO_SOURCES_KEY)

$(ECO_SRC)/done.$(ECO_SOURCES_KEY): $(ECO_PATCHES) $(ECO_RELEASED) scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(addprefix $(ECO_BASE)/,rtl model tb macros design.json) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(ECO_SRC)/design.json --root $(ECO_SRC) --out $(ECO_SRC)/design_eco.json
	touch $@

# the four-state reset check on the patched sources
.PHONY: eco-check-reset
eco-check-reset: eco-sources
	$(MAKE) --no-print-directory check-reset RESET_CHECK_DESIGN=$(ECO_SRC)/design_eco.json \
	  RESET_CHECK_BENCH=$(ECO_SRC)/tb/fau_reset_check_tb.sv RESET_CHECK_REGISTERS=$(ECO_SRC)/rtl/fau_ahb_regs.sv

# the patched RTL through the top's own synthesis, in a build folder of its own
eco-synth: eco-sources
	$(MAKE) --no-print-directory top-synth TOP_BUILD=$(ECO) TOP_RTL="$(ECO_RTL)"

# the patch on the routed top of release 1.0: the changed registers' cones
# of the patched netlist copied into the database, placed, clocked, chained,
# repaired and routed with every other cell in place, then the final report
# and GDS merge of the layout flow in a variant of their own
ECO_LAYOUT := $(ECO)/layout
ECO_WORK := $(ECO)/flow
ECO_RESULTS := $(ECO_WORK)/results/asap7/fau_top/functional
ECO_SYNTH_NETLIST := $(ECO)/fau_top/synth/fau_top.v
ECO_FINAL_DEF := $(ECO)/final.def
ECO_FINAL_NETLIST := $(ECO)/final.v
ECO_GDS := $(ECO)/final.gds
ECO_SIGNOFF ?= $(BUILD)/signoff/fau_top_eco
ECO_CONES = $(PYTHON) scripts/eco_cones.py --lef $(TOP_LEFS) --liberty $(SLOW_LIBS) --old $(TOP_NETLIST) \
  --new $(ECO_SYNTH_NETLIST) --database $(TOP_FINAL_NETLIST)
# edits written for the database, in place of the cones copied from the
# patched netlist, where ECO_EDITS names them
ECO_EDITS ?=
ECO_LAYOUT_KEY := $(call key,scripts/eco_cones.py $(TOP_FLOW_SCRIPTS)/functional_eco.tcl $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(ECO_EDITS) \
  tools/top_synth.tcl tools/top.mk,$(ECO_SOURCES_KEY)$(LANE_VIEWS_DONE)$(TOP_FINAL_KEY)$(TOP_ECO_HOLD_MARGIN)$(TOP_ECO_SETUP_MARGIN))
ECO_GDS_KEY := $(call key,flow/scripts/gds_pins.py,$(ECO_LAYOUT_KEY)$(LANE_GDS_DONE))

.PHONY: eco-layout eco-gds eco-signoff

eco-layout: $(ECO)/layout.$(ECO_LAYOUT_KEY)
eco-gds: $(ECO)/gds.$(ECO_GDS_KEY)

$(ECO)/layout.$(ECO_LAYOUT_KEY): private FLOW_ARGS = $(TOP_FLOW_ARGS) FLOW_VARIANT=functional
$(ECO)/layout.$(ECO_LAYOUT_KEY): $(TOP)/final.$(TOP_FINAL_KEY)
	$(MAKE) --no-print-directory eco-synth
	rm -rf $(ECO)/layout.* $(ECO)/gds.* $(ECO_LAYOUT) $(ECO_WORK)
	mkdir -p $(ECO_LAYOUT) $(ECO_RESULTS)
	$(if $(ECO_EDITS),cp $(ECO_EDITS) $(ECO_LAYOUT)/edits.tcl,$(ECO_CONES) --report $(ECO_LAYOUT)/cones.rpt --tcl $(ECO_LAYOUT)/edits.tcl)
	$(foreach mode,func shift,printf 'source %s\nsource %s\n' $(abspath $(TOP_SDC_$(mode))) \
	  $(abspath $(TOP_FLOW_SCRIPTS)/open_gates.tcl) > $(ECO_LAYOUT)/$(mode).sdc;)
	ECO_DB=$(TOP_ECO_RESULTS)/6_final.odb ECO_EDITS=$(abspath $(ECO_LAYOUT))/edits.tcl ECO_OUT=$(abspath $(ECO_LAYOUT)) \
	  ECO_SLOW_LIBS="$(TOP_SLOW_LIBS)" ECO_FAST_LIBS="$(TOP_FAST_LIBS)" \
	  ECO_FUNC_SDC=$(ECO_LAYOUT)/func.sdc ECO_SHIFT_SDC=$(ECO_LAYOUT)/shift.sdc \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  ECO_FILL_CELLS="$(TOP_FILL_CELLS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call route_script,$(TOP_FLOW_SCRIPTS)/functional_eco.tcl,$(ECO_LAYOUT)/eco.log)
	grep '^functional eco:' $(ECO_LAYOUT)/eco.log | grep -v ' ahead of '
	$(call route_violations,$(ECO_LAYOUT)/eco.log)
	cp $(ECO_LAYOUT)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(call layout_flow,$(TOP_CONFIG),$(ECO_WORK),do-6_final.sdc do-6_report) > $(ECO_LAYOUT)/final.log 2>&1
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DEF)
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_NETLIST)
	touch $@

$(ECO)/gds.$(ECO_GDS_KEY): private FLOW_ARGS = $(TOP_FLOW_ARGS) FLOW_VARIANT=functional
$(ECO)/gds.$(ECO_GDS_KEY): $(ECO)/layout.$(ECO_LAYOUT_KEY) $(LANE_GDS_DONE)
	rm -f $(ECO)/gds.*
	$(call layout_flow,$(TOP_CONFIG),$(ECO_WORK),do-gds) > $(ECO_LAYOUT)/gds.log 2>&1
	$(PYTHON) flow/scripts/gds_pins.py $(ECO_RESULTS)/6_final.gds $(ECO_GDS)
	touch $@

# the exceptions of the ECO's frozen check: the cells it removed and the flops
# it added, which the sign-off configuration includes; eco-signoff fails where
# the committed list is not the one that the layout gives, or where the layout
# removed or added any such cell while ECO_FROZEN is empty
ECO_FROZEN ?= signoff/fau_top_eco.frozen.toml
eco_frozen = $(PYTHON) scripts/eco_frozen.py --removed $(ECO_LAYOUT)/removed.txt --added-flops $(ECO_LAYOUT)/added_flops.txt --out $(1)

.PHONY: eco-frozen
eco-frozen: eco-layout
	$(call eco_frozen,$(ECO_FROZEN))

# the ECO's layout as the routed top that the own checks, views and hand-off read
ECO_ROUTED = ROUTED_KEY=$(ECO_LAYOUT_KEY) ROUTED_STAGE=$(ECO)/layout.$(ECO_LAYOUT_KEY) ROUTED_DB=$(ECO_RESULTS)/6_final.odb \
  ROUTED_DEF=$(ECO_FINAL_DEF) ROUTED_NETLIST=$(ECO_FINAL_NETLIST) ROUTED_GDS=$(ECO_GDS) ROUTED_GDS_STAGE=$(ECO)/gds.$(ECO_GDS_KEY) \
  ROUTED_DIR=$(ECO) ROUTED_IMAGE=$(ECO_ROUTED_IMAGE) ROUTED_SIGNOFF=$(ECO_SIGNOFF) \
  ROUTED_STAMPS="eco-sources=$(ECO_SRC)/done.$(ECO_SOURCES_KEY) eco-layout=$(ECO)/layout.$(ECO_LAYOUT_KEY) eco-gds=$(ECO)/gds.$(ECO_GDS_KEY)"

# the ECO's routed layout in sixteen colours
.PHONY: eco-image
eco-image: eco-layout
	$(MAKE) --no-print-directory top-routed-image $(ECO_ROUTED)

# the top's own checks on the ECO's layout, then its sign-off configuration
.PHONY: eco-checks
eco-checks: eco-gds
	status=0; \
	for check in $(TOP_OWN_CHECKS); do $(MAKE) --no-print-directory $$check $(ECO_ROUTED) || status=1; done; \
	echo $$status > $(ECO)/own_checks.status

eco-signoff: eco-gds
	$(if $(ECO_FROZEN),$(call eco_frozen,$(ECO)/frozen.toml),! grep -q . $(ECO_LAYOUT)/removed.txt $(ECO_LAYOUT)/added_flops.txt)
	$(if $(ECO_FROZEN),cmp -s $(ECO)/frozen.toml $(ECO_FROZEN) || { echo "eco: $(ECO_FROZEN) is not the layout's list (make eco-frozen)"; exit 1; })
	-$(MAKE) --no-print-directory eco-checks
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF) > $(ECO)/signoff.log 2>&1; \
	  status=$$?; tail -n 1 $(ECO)/signoff.log; [ $$status -eq 0 ] && [ "$$(cat $(ECO)/own_checks.status)" = 0 ]

# abstract, timing views and extracted wires of the routed top, one corner a
# session, from constraints without the port drivers
TOP_VIEWS := $(ROUTED_DIR)/views
TOP_VIEWS_KEY := $(call key,$(TOP_FLOW_SCRIPTS)/views.tcl $(TOP_FUNC_SDC),$(ROUTED_KEY))

top_view = VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_DB=$(ROUTED_DB) VIEW_SDC=$(TOP_VIEWS)/views.sdc \
  VIEW_DIR=$(TOP_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) $(call route_script,$(TOP_FLOW_SCRIPTS)/views.tcl,$(TOP_VIEWS)/views_$(1).log)

.PHONY: top-views handoff
top-views: $(ROUTED_DIR)/views.$(TOP_VIEWS_KEY)

$(ROUTED_DIR)/views.$(TOP_VIEWS_KEY): $(ROUTED_STAGE)
	rm -rf $(ROUTED_DIR)/views.* $(TOP_VIEWS)
	mkdir -p $(TOP_VIEWS)
	grep -v set_driving_cell $(TOP_FUNC_SDC) > $(TOP_VIEWS)/func.sdc
	printf 'source %s\nsource %s\n' $(abspath $(TOP_VIEWS)/func.sdc) $(abspath $(TOP_FLOW_SCRIPTS)/open_gates.tcl) > $(TOP_VIEWS)/views.sdc
	$(call top_view,slow,$(TOP_SLOW_LIBS))
	$(call top_view,typical,$(TOP_TYPICAL_LIBS))
	$(call top_view,fast,$(TOP_FAST_LIBS))
	touch $@

# the hand-off set of both levels in one folder, assembled from the build that
# the sign-off command judged: GDS, netlists, the constraints of both modes,
# abstract, timing view and extracted wires of each corner, timing, clock, IR
# and power reports, and a manifest of every file; make handoff takes the top
# of release 1.1 (the ECO's layout) and handoff-views alone the routed top
# that the ROUTED_* variables name, release 1.0's by default
# handoff-views only assembles, so it runs on any finished build, whatever
# commit its stage keys belong to, and fails on any input that is missing.
HANDOFF := $(BUILD)/handoff
TOP_LIMITS ?= signoff/fau_top.limits.toml
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_SCRIPT = $(PYTHON) scripts/handoff.py
HANDOFF_RUNS = --run fau_lane=$(LANE_SIGNOFF) --run fau_top=$(ROUTED_SIGNOFF)
CORNERS := slow typical fast
corner_tag = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))

LANE_func_SDC = $(LANE_FUNC_SDC)
LANE_shift_SDC = $(LANE_SHIFT_SDC)
TOP_func_SDC = $(TOP_FUNC_SDC)
TOP_shift_SDC = $(TOP_SHIFT_SDC)
LANE_slow_LIBS = $(SLOW_LIBS)
LANE_typical_LIBS = $(TYPICAL_LIBS)
LANE_fast_LIBS = $(FAST_LIBS)
TOP_slow_LIBS = $(TOP_SLOW_LIBS)
TOP_typical_LIBS = $(TOP_TYPICAL_LIBS)
TOP_fast_LIBS = $(TOP_FAST_LIBS)

mode_sdc = SDC_LIBS="$(1)" SDC_DB=$(2) SDC_SPEF=$(3) SDC_MODE=$(4) SDC_OUT=$(5) \
  $(call route_script,flow/scripts/mode_sdc.tcl,$(6))
lane_mode_sdc = $(call mode_sdc,$(SLOW_LIBS),$(LANE_RESULTS)/6_final.odb,$(LANE)/fau_lane_slow.spef,$(LANE_$(1)_SDC),$(HANDOFF)/sdc/fau_lane_$(1).sdc,$(HANDOFF_WORK)/sdc_fau_lane_$(1).log)
top_mode_sdc = $(call mode_sdc,$(TOP_SLOW_LIBS),$(ROUTED_DB),$(TOP_VIEWS)/fau_top_slow.spef,$(TOP_$(1)_SDC),$(HANDOFF)/sdc/fau_top_$(1).sdc,$(HANDOFF_WORK)/sdc_fau_top_$(1).log)

# timing of one level in one mode at one corner: $(1) level, $(2) database,
# $(3) libraries, $(4) extracted wires, $(5) constraints, $(6) mode, $(7) corner
# The reports read the hand-off's own constraints, whose budgets count from
# registers resolved once at SS. The build's constraints resolve them again
# in each corner's session, and at FF the shift outputs' reference moved to
# another clock tree in release 1.1 and lost 20 ps of shared clock-path
# credit in the reports alone (run record interface_trace_1).
handoff_timing = TIMING_LIBS="$(3)" TIMING_DB=$(2) TIMING_SPEF=$(4) TIMING_SDC=$(5) TIMING_NAME="$(1) $(6) $(call corner_tag,$(7))" \
  TIMING_OUT=$(HANDOFF)/reports/timing/$(1)_$(6)_$(call corner_tag,$(7)).rpt \
  $(call route_script,scripts/handoff_timing.tcl,$(HANDOFF_WORK)/timing_$(1)_$(6)_$(7).log)
lane_timing = $(call handoff_timing,fau_lane,$(LANE_RESULTS)/6_final.odb,$(LANE_$(2)_LIBS),$(LANE)/fau_lane_$(2).spef,$(HANDOFF)/sdc/fau_lane_$(1).sdc,$(1),$(2))
top_timing = $(call handoff_timing,fau_top,$(ROUTED_DB),$(TOP_$(2)_LIBS),$(TOP_VIEWS)/fau_top_$(2).spef,$(HANDOFF_WORK)/fau_top_$(1).sdc,$(1),$(2))

# the routed partition and top with their views, the flat checks of the top
# and both sign-off runs
FLAT_REPORTS := $(foreach name,func_slow func_fast shift_slow shift_fast,$(foreach suffix,log setup_paths hold_paths crossing check_setup,$(TOP_FLAT)/$(name).$(suffix)))
SIGNOFF_RESULTS = $(foreach run,$(LANE_SIGNOFF) $(ROUTED_SIGNOFF),$(run)/report.json $(run)/power/power.log $(run)/power/instances.tsv \
  $(foreach rail,VDD VSS,$(run)/ir/$(rail).log $(run)/ir/$(rail).voltage.csv))
HANDOFF_INPUTS = $(LANE_GDS) $(LANE_FINAL_NETLIST) $(LANE_RESULTS)/6_final.odb $(LANE)/fau_lane.lef \
  $(foreach corner,$(CORNERS),$(LANE)/fau_lane_$(corner).lib $(LANE)/fau_lane_$(corner).spef $(LANE)/views_$(corner).log) \
  $(ROUTED_GDS) $(ROUTED_NETLIST) $(ROUTED_DB) $(TOP_VIEWS)/fau_top.lef \
  $(foreach corner,$(CORNERS),$(TOP_VIEWS)/fau_top_$(corner).lib $(TOP_VIEWS)/fau_top_$(corner).spef $(TOP_VIEWS)/views_$(corner).log) \
  $(FLAT_REPORTS) $(TOP_FLAT)/clocks_slow.log $(TOP_FLAT)/clocks_fast.log $(SIGNOFF_RESULTS)
HANDOFF_STAMPS = lane-synth=$(LANE_SYNTH)/done.$(LANE_SYNTH_KEY) lane-floorplan=$(LANE)/floorplan.$(LANE_FLOORPLAN_KEY) \
  lane-place=$(LANE)/place.$(LANE_PLACE_KEY) lane-cts=$(LANE)/cts.$(LANE_CTS_KEY) lane-grt=$(LANE)/grt.$(LANE_GRT_KEY) \
  lane-route=$(LANE)/route.$(LANE_ROUTE_KEY) lane-final=$(LANE)/final.$(LANE_FINAL_KEY) lane-gds=$(LANE)/gds.$(LANE_GDS_KEY) \
  lane-views=$(LANE)/views.$(LANE_VIEWS_KEY) top-synth=$(TOP_SYNTH)/done.$(TOP_SYNTH_KEY) \
  top-floorplan=$(TOP)/floorplan.$(TOP_FLOORPLAN_KEY) top-place=$(TOP)/place.$(TOP_PLACE_KEY) top-cts=$(TOP)/cts.$(TOP_CTS_KEY) \
  top-grt=$(TOP)/grt.$(TOP_GRT_KEY) top-route=$(TOP)/route.$(TOP_ROUTE_KEY) top-eco=$(TOP)/eco.$(TOP_ECO_KEY) \
  top-final=$(TOP)/final.$(TOP_FINAL_KEY) top-gds=$(TOP)/gds.$(TOP_GDS_KEY) top-views=$(ROUTED_DIR)/views.$(TOP_VIEWS_KEY) \
  $(ROUTED_STAMPS)

.PHONY: handoff-views check-handoff-fails handoff-1.1 handoff-2.0 handoff-2.1

handoff: handoff-$(RELEASE)

handoff-1.1: eco-handoff

.PHONY: eco-handoff
eco-handoff: eco-gds lane-gds lane-views
	$(MAKE) --no-print-directory top-views $(ECO_ROUTED)
	$(MAKE) --no-print-directory handoff-views $(ECO_ROUTED)

handoff-views:
	$(HANDOFF_SCRIPT) inputs $(HANDOFF_INPUTS)
	$(HANDOFF_SCRIPT) views --level fau_lane $(foreach corner,$(CORNERS),--log $(corner)=$(LANE)/views_$(corner).log)
	$(HANDOFF_SCRIPT) views --level fau_top $(foreach corner,$(CORNERS),--log $(corner)=$(TOP_VIEWS)/views_$(corner).log)
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(addprefix $(HANDOFF)/,gds netlist sdc lef lib spef reports/timing reports/flat reports/clocks) $(HANDOFF_WORK)
	$(HANDOFF_SCRIPT) provenance $(HANDOFF_RUNS) --out $(HANDOFF_WORK)/provenance.txt
	cp $(LANE_GDS) $(HANDOFF)/gds/fau_lane.gds
	cp $(ROUTED_GDS) $(HANDOFF)/gds/fau_top.gds
	$(HANDOFF_SCRIPT) gds --top $(HANDOFF)/gds/fau_top.gds --partition $(HANDOFF)/gds/fau_lane.gds --out $(HANDOFF)/reports/gds.rpt
	cp $(ROUTED_NETLIST) $(HANDOFF)/netlist/fau_top.v
	cp $(LANE_FINAL_NETLIST) $(HANDOFF)/netlist/fau_lane.v
	NETLIST_DB=$(LANE_RESULTS)/6_final.odb NETLIST_OUT=$(HANDOFF_WORK)/fau_lane_supplies.v \
	  $(call route_script,scripts/handoff_netlist.tcl,$(HANDOFF_WORK)/netlist_fau_lane.log)
	NETLIST_DB=$(ROUTED_DB) NETLIST_OUT=$(HANDOFF_WORK)/fau_top_supplies.v \
	  $(call route_script,scripts/handoff_netlist.tcl,$(HANDOFF_WORK)/netlist_fau_top.log)
	cat $(HANDOFF_WORK)/fau_lane_supplies.v $(HANDOFF_WORK)/fau_top_supplies.v > $(HANDOFF)/netlist/fau_top_lvs.v
	$(HANDOFF_SCRIPT) netlist --netlist $(HANDOFF)/netlist/fau_top_lvs.v --modules fau_lane fau_top
	$(foreach mode,func shift,$(call lane_mode_sdc,$(mode)) || exit 1;)
	$(foreach mode,func shift,$(call top_mode_sdc,$(mode)) || exit 1;)
	cp $(LANE)/fau_lane.lef $(TOP_VIEWS)/fau_top.lef $(HANDOFF)/lef
	cp $(foreach corner,$(CORNERS),$(LANE)/fau_lane_$(corner).lib $(TOP_VIEWS)/fau_top_$(corner).lib) $(HANDOFF)/lib
	cp $(foreach corner,$(CORNERS),$(LANE)/fau_lane_$(corner).spef $(TOP_VIEWS)/fau_top_$(corner).spef) $(HANDOFF)/spef
	$(foreach mode,func shift,printf 'source %s\nsource %s\n' $(abspath $(HANDOFF)/sdc/fau_top_$(mode).sdc) \
	  $(abspath $(TOP_FLOW_SCRIPTS)/open_gates.tcl) > $(HANDOFF_WORK)/fau_top_$(mode).sdc;)
	$(foreach mode,func shift,$(foreach corner,$(CORNERS),$(call lane_timing,$(mode),$(corner)) || exit 1;))
	$(foreach mode,func shift,$(foreach corner,$(CORNERS),$(call top_timing,$(mode),$(corner)) || exit 1;))
	grep -h '^timing:' $(HANDOFF_WORK)/timing_*.log
	$(HANDOFF_SCRIPT) timing $(HANDOFF_RUNS) --reports $(HANDOFF)/reports/timing --out $(HANDOFF)/reports/timing/summary.rpt
	$(HANDOFF_SCRIPT) flat --flat $(TOP_FLAT) --out $(HANDOFF)/reports/flat
	$(HANDOFF_SCRIPT) clocks --flat $(TOP_FLAT) $(HANDOFF_RUNS) --out $(HANDOFF)/reports/clocks
	$(HANDOFF_SCRIPT) ir $(HANDOFF_RUNS) --out $(HANDOFF)/reports/ir.rpt
	$(HANDOFF_SCRIPT) power $(HANDOFF_RUNS) --limits $(TOP_LIMITS) --out $(HANDOFF)/reports/power.rpt
	$(HANDOFF_SCRIPT) manifest --root $(HANDOFF) $(HANDOFF_RUNS) --provenance $(HANDOFF_WORK)/provenance.txt \
	  $(foreach stamp,$(HANDOFF_STAMPS),--stamp $(stamp)) --out $(HANDOFF)/manifest.txt

# the hand-off's own checks on bad inputs: a view made from constraints with
# port drivers, an input that is missing, and a build file that differs from
# the one that the sign-off run read
HANDOFF_FAILS := $(BUILD)/handoff_fails

check-handoff-fails:
	rm -rf $(HANDOFF_FAILS)
	mkdir -p $(HANDOFF_FAILS)/run
	sed 's|^read $(LANE)/fau_lane_views.sdc|read $(LANE_FUNC_SDC)|' $(LANE)/views_slow.log > $(HANDOFF_FAILS)/views_slow.log
	! $(HANDOFF_SCRIPT) views --level fau_lane --log slow=$(HANDOFF_FAILS)/views_slow.log \
	  --log typical=$(LANE)/views_typical.log --log fast=$(LANE)/views_fast.log > $(HANDOFF_FAILS)/views.log 2>&1
	grep -q 'FAIL views: .*made with port drivers' $(HANDOFF_FAILS)/views.log
	! $(HANDOFF_SCRIPT) inputs $(LANE_GDS) $(HANDOFF_FAILS)/absent.gds > $(HANDOFF_FAILS)/inputs.log 2>&1
	grep -q 'missing $(HANDOFF_FAILS)/absent.gds' $(HANDOFF_FAILS)/inputs.log
	sed 's|"\($(LANE_GDS)\)": "[0-9a-f]*"|"\1": "0"|' $(LANE_SIGNOFF)/report.json > $(HANDOFF_FAILS)/run/report.json
	! cmp -s $(LANE_SIGNOFF)/report.json $(HANDOFF_FAILS)/run/report.json
	! $(HANDOFF_SCRIPT) provenance --run fau_lane=$(HANDOFF_FAILS)/run --out $(HANDOFF_FAILS)/provenance.txt > $(HANDOFF_FAILS)/provenance.log 2>&1
	grep -q 'fau_lane.gds differs' $(HANDOFF_FAILS)/provenance.log

# the routed top in sixteen colours
top-routed-image: $(ROUTED_STAGE)
	IMAGE_LEFS="$(TOP_LEFS)" IMAGE_DEF=$(abspath $(ROUTED_DEF)) IMAGE_FILE=$(abspath $(ROUTED_DIR)/routed.png) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/image.tcl > $(ROUTED_DIR)/routed_image.log 2>&1
	convert $(ROUTED_DIR)/routed.png -colors 16 PNG8:$(ROUTED_IMAGE)


# continuous integration: the functional checks of the grade and the lock of
# releases 1.0 and 1.1, each release's partition through global placement
# with its equivalence, early sign-off and floorplan checks, and the early
# sign-off of each top on its synthesized netlist, which uses views of the
# placed partition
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

# four-state simulation of the RTL: no control output, partition output or
# register read is unknown once both resets end
RESET_CHECK := $(BUILD)/reset_check
RESET_CHECK_DESIGN ?= design.json
RESET_CHECK_BENCH ?= tb/fau_reset_check_tb.sv
RESET_CHECK_REGISTERS ?= rtl/fau_ahb_regs.sv
RESET_CHECK_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(RESET_CHECK_DESIGN)"))["files"]))')
RESET_CHECK_MODELS := macros/fakeregfile_128x64.sv macros/ICGx2_ASAP7_75t_R.sv macros/AO22x2_ASAP7_75t_R.sv

.PHONY: check-reset check-reset-fails

check-reset:
	mkdir -p $(RESET_CHECK)
	printf '%s\n' $(abspath $(RESET_CHECK_RTL) $(RESET_CHECK_MODELS) $(RESET_CHECK_BENCH)) > $(RESET_CHECK)/files.f
	$(call simulate_rtl,$(RESET_CHECK)/files.f,fau_reset_check_tb,$(RESET_CHECK)/reset.log)
	grep '^reset check:' $(RESET_CHECK)/reset.log
	grep -q '^reset check: PASS' $(RESET_CHECK)/reset.log

# the same with LANE_ENABLE left without its reset value
check-reset-fails:
	mkdir -p $(RESET_CHECK)/cut
	sed '/lane_enable <= 8.hFF;/d' $(RESET_CHECK_REGISTERS) > $(RESET_CHECK)/cut/fau_ahb_regs.sv
	! cmp -s $(RESET_CHECK_REGISTERS) $(RESET_CHECK)/cut/fau_ahb_regs.sv
	printf '%s\n' $(abspath $(filter-out $(RESET_CHECK_REGISTERS),$(RESET_CHECK_RTL)) $(RESET_CHECK)/cut/fau_ahb_regs.sv \
	  $(RESET_CHECK_MODELS) $(RESET_CHECK_BENCH)) > $(RESET_CHECK)/cut/files.f
	! $(call simulate_rtl,$(RESET_CHECK)/cut/files.f,fau_reset_check_tb,$(RESET_CHECK)/cut/reset.log)
	grep -q '^reset check: FAIL' $(RESET_CHECK)/cut/reset.log

# release 2.0, the 1.2 GHz grade of release 1.1: the ECO's patched sources
# with the patches in grade/ on top, both levels laid out again by the same
# rules in a build folder of their own with the grade's constraints and flow
# settings; grade-TARGET runs TARGET there
GRADE := $(BUILD)/grade
GRADE_SRC := $(GRADE)/src
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_SOURCES_KEY := $(call key,$(GRADE_PATCHES) designs/fau_lane.json scripts/eco_design.py,$(ECO_SOURCES_KEY))

.PHONY: grade-sources
grade-sources: $(GRADE_SRC)/done.$(GRADE_SOURCES_KEY)

$(GRADE_SRC)/done.$(GRADE_SOURCES_KEY): $(ECO_SRC)/done.$(ECO_SOURCES_KEY) $(GRADE_PATCHES) designs/fau_lane.json
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(addprefix $(ECO_SRC)/,rtl model tb macros design.json) designs $(GRADE_SRC)
	for patch in $(GRADE_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(GRADE_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(GRADE_SRC)/design.json --root $(GRADE_SRC) --out $(GRADE_SRC)/design_1200.json
	$(PYTHON) scripts/eco_design.py $(GRADE_SRC)/designs/fau_lane.json --root $(GRADE_SRC) --out $(GRADE_SRC)/fau_lane_1200.json
	touch $@

# the partition is synthesized to LVT and SLVT, and the layout's repair
# returns cells that have slack to RVT; the top's RTL instantiates RVT cells
# in its clock gates and muxes, so its synthesis reads all three flavours
GRADE_ARGS = BUILD=$(GRADE) LANE_SYNTH_VTS="LVT SLVT" \
  LANE_RTL="$(addprefix $(GRADE_SRC)/,$(LANE_RTL))" TOP_RTL="$(addprefix $(GRADE_SRC)/,$(TOP_RTL))" \
  LANE_FUNC_SDC=constraints/fau_lane_1200/func.sdc LANE_CONFIG=flow/fau_lane_1200/config.mk \
  LANE_SIGNOFF_CONFIG=signoff/fau_lane_1200.toml LANE_IMAGE=doc/images/fau_lane_1200_placed.png \
  LANE_ROUTED_IMAGE=doc/images/fau_lane_1200_routed.png \
  TOP_FUNC_SDC=constraints/fau_top_1200/func.sdc TOP_CONFIG=flow/fau_top_1200/config.mk \
  TOP_CLOCK_SETTINGS=flow/fau_top_1200/clock.mk TOP_ROUTE_SETTINGS=flow/fau_top_1200/route.mk \
  TOP_SIGNOFF_CONFIG=signoff/fau_top_1200.toml TOP_IMAGE=doc/images/fau_top_1200_placed.png \
  TOP_ROUTED_IMAGE=doc/images/fau_top_1200_routed.png \
  RESET_CHECK_DESIGN=$(GRADE_SRC)/design_1200.json RESET_CHECK_BENCH=$(GRADE_SRC)/tb/fau_reset_check_tb.sv \
  RESET_CHECK_REGISTERS=$(GRADE_SRC)/rtl/fau_ahb_regs.sv TOP_LIMITS=signoff/fau_top_1200.limits.toml TOP_ECO_ROUNDS=2 \
  TOP_ECO_INPUT_FLAVOUR=L

grade-%: grade-sources
	$(MAKE) --no-print-directory $* $(GRADE_ARGS)

# release 2.1: the patches in grade/eco/ on the grade's sources, applied to
# the routed top of release 2.0 as a functional ECO; grade-eco-TARGET runs
# the ECO's TARGET
GRADE_ECO_PATCHES := $(sort $(wildcard grade/eco/*.patch))
GRADE_ECO_ARGS = $(GRADE_ARGS) ECO_BASE=$(GRADE_SRC) ECO_PATCHES="$(GRADE_ECO_PATCHES)" \
  ECO_RELEASED=$(GRADE_SRC)/done.$(GRADE_SOURCES_KEY) ECO_BASE_KEY=$(GRADE_SOURCES_KEY) \
  ECO_RTL="$(addprefix $(GRADE)/eco/src/,$(TOP_RTL))" ECO_SIGNOFF_CONFIG=signoff/fau_top_1200_eco.toml \
  ECO_FROZEN= ECO_ROUTED_IMAGE=doc/images/fau_top_1200_eco_routed.png \
  ECO_SIGNOFF=$(GRADE)/signoff/fau_top_eco ECO_EDITS=grade/eco/edits.tcl

grade-eco-%: grade-sources
	$(MAKE) --no-print-directory eco-$* $(GRADE_ECO_ARGS)

# both levels of the grade from a clean checkout to GDS, each signed off with
# its own checks; the top's frozen check reads release 1.0's floorplan, whose
# pins and outline releases 1.0 and 1.1 share
signoff-2.0: grade-sources
	$(MAKE) --no-print-directory top-floorplan
	status=0; \
	$(MAKE) --no-print-directory lane-signoff $(GRADE_ARGS) || status=1; \
	$(MAKE) --no-print-directory top-signoff check-reset $(GRADE_ARGS) || status=1; \
	exit $$status

# release 2.1: the grade's partition, the routed top of release 2.0 and the
# ECO on it, each signed off with its own checks, and the four-state reset
# check of the ECO's sources
signoff-2.1: grade-sources
	status=0; \
	$(MAKE) --no-print-directory signoff-2.0 || status=1; \
	$(MAKE) --no-print-directory grade-eco-signoff || status=1; \
	$(MAKE) --no-print-directory grade-eco-check-reset || status=1; \
	exit $$status

# the hand-off set of the grade, in its own build folder, with the routed top
# of release 2.0 or of the ECO of release 2.1
handoff-2.0: grade-sources
	$(MAKE) --no-print-directory lane-gds lane-views top-gds $(GRADE_ARGS)
	$(MAKE) --no-print-directory top-views $(GRADE_ARGS)
	$(MAKE) --no-print-directory handoff-views $(GRADE_ARGS)

handoff-2.1: grade-sources
	$(MAKE) --no-print-directory eco-handoff $(GRADE_ECO_ARGS)

ci: check-tools ci-function ci-lane ci-top ci-grade

# the synthesis, layout, simulation and equivalence tools are present
.PHONY: check-tools
check-tools:
	@$(check_tools)

# the bench, coverage and mutants of the grade's partition and of the top of
# release 2.1, both side by side with CI_JOBS cores each; the RTL, benches
# and patches of releases 1.0, 1.1 and 2.0 were judged by their release runs,
# so for them only the lock and the design files are checked
CI_JOBS ?= 7
ci-function: check-reset check-reset-fails
	signoff run signoff/fau_lane.toml --only lock,design --out $(CI)/lane_lock
	signoff run signoff/fau_top.toml --only lock,design --out $(CI)/top_lock
	$(MAKE) --no-print-directory eco-sources
	signoff run signoff/fau_top_eco.toml --only lock,design --out $(CI)/eco_lock
	$(MAKE) --no-print-directory grade-sources grade-check-reset grade-eco-check-reset
	signoff run signoff/fau_top_1200.toml --only lock,design --out $(CI)/grade_top_lock
	mkdir -p $(CI)
	signoff run signoff/fau_lane_1200.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(CI)/grade_lane_function > $(CI)/grade_lane_function.log 2>&1 & lane=$$!; \
	signoff run signoff/fau_top_1200_eco.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(CI)/grade_top_function > $(CI)/grade_top_function.log 2>&1; top=$$?; \
	wait $$lane; lane=$$?; tail -n 1 $(CI)/grade_lane_function.log $(CI)/grade_top_function.log; \
	[ $$lane -eq 0 ] && [ $$top -eq 0 ]

ci-lane: lane-place check-connect check-connect-fails lane-equivalence lane-early check-floorplan check-floorplan-fails

ci-top: ci-top-early
	$(MAKE) --no-print-directory eco-sources
	$(MAKE) --no-print-directory top-synth TOP_BUILD=$(CI)/eco TOP_RTL="$(ECO_RTL)" LANE_VIEWS=$(abspath $(LANE_PLACED_VIEWS)) \
	  LANE_VIEWS_DONE=$(LANE_PLACED_VIEWS)/done.$(LANE_PLACED_VIEWS_KEY)
	signoff run signoff/fau_top_eco.toml -D lane=$(LANE_PLACED_VIEWS) -D synth=$(CI)/eco/fau_top/synth/fau_top.v \
	  --early $(CI)/eco/fau_top/synth/fau_top.v --out $(CI)/eco_early

# the grade's partition through global placement with its equivalence proof
# and its floorplan, scan and supply checks, and the early sign-off of both
# levels; the early sign-off of a top on its synthesized netlist, with the
# partition's placed views, serves release 1.0's top and the grade's
.PHONY: ci-grade ci-top-early

ci-grade: grade-sources
	$(MAKE) --no-print-directory lane-place check-connect lane-equivalence lane-early check-floorplan ci-top-early $(GRADE_ARGS)

ci-top-early: lane-placed-views
	$(MAKE) --no-print-directory top-synth TOP_BUILD=$(CI) LANE_VIEWS=$(abspath $(LANE_PLACED_VIEWS)) \
	  LANE_VIEWS_DONE=$(LANE_PLACED_VIEWS)/done.$(LANE_PLACED_VIEWS_KEY)
	signoff run $(TOP_SIGNOFF_CONFIG) -D lane=$(LANE_PLACED_VIEWS) --early $(CI)/fau_top/synth/fau_top.v --out $(CI)/top_early
