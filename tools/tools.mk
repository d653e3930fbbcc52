SYNTHESIS_EXE ?= gatesyn
ROUTER_EXE ?= /usr/local/bin/laypnr
EQUIVALENCE_EXE ?= eqcheck
SIMULATOR_EXE ?= poppy
THREADS ?= 8

# the four tools on the path, each named by what it does
define check_tools
	status=0; \
	for step in synthesis:$(SYNTHESIS_EXE) router:$(ROUTER_EXE) simulator:$(SIMULATOR_EXE) equivalence:$(EQUIVALENCE_EXE); do \
	  command -v $${step#*:} > /dev/null 2>&1 || { echo "missing tool for $${step%%:*}: $${step#*:}"; status=1; }; \
	done; \
	exit $$status
endef

# synthesis: $(1) top, $(2) folder, $(3) sources, $(4) parameters, $(5) constraints
define synthesize
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_PARAMS="$(4)" SYNTH_SDC=$(5) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(CELL_LEFS)" SYNTH_THREADS=$(THREADS) \
	SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_L \
	$(SYNTHESIS_EXE) tools/synth.tcl > $(2)/synth.log 2>&1
	grep -h 'FLOW-040' $(2)/synth.log
endef

# the router on a script of OpenROAD commands: $(1) script, $(2) log
define route_script
	$(ROUTER_EXE) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1
endef

# the layout flow on the router: $(1) config, $(2) work folder, $(3) targets
define layout_flow
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) \
	  WORK_HOME=$(abspath $(2)) OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(THREADS) $(FLOW_ARGS) $(3)
endef

# a netlist from X with the kit's cell models, no delays: $(1) file list,
# $(2) top, $(3) log
define simulate_netlist
	$(SIMULATOR_EXE) sim -f $(1) --top $(2) -nospecify --threads $(THREADS) > $(3) 2>&1
endef

# the RTL in four states from X: $(1) file list, $(2) top, $(3) log
define simulate_rtl
	$(SIMULATOR_EXE) sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1
endef

# equivalence with the RTL: $(1) folder, $(2) top, $(3) sources,
# $(4) parameters, $(5) clocks, $(6) job template
define prove_equal
	$(SYNTHESIS_EXE) ref --top $(2) $(foreach parameter,$(4),-G $(parameter)) \
	  --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(3) > $(1)/reference.log 2>&1
	sed -e 's|@TOP@|$(2)|g' -e 's|@CLOCKS@|$(5)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|g' \
	  -e 's|@THREADS@|$(THREADS)|g' $(6) > $(1)/job.yaml
	cd $(1) && cd "$$(pwd -P)" && $(EQUIVALENCE_EXE) --config job.yaml > equivalence.log 2>&1
endef

space := $(empty) $(empty)
comma := ,
