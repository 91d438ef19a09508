SYNTH_TOOL = gatesyn
LAYOUT_TOOL = laypnr
EQUIV_TOOL = eqcheck

SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version)
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) --version)

# synthesis: $(1) RTL files, $(2) netlist, $(3) folder of the stages and the log
define synthesize_files
	DESIGN=$(DESIGN) LANES=$(LANES) SDC_MODE=synthesis RTL_FILES="$(1)" SDC=$(SDC) \
	LIB_FILES="$(SLOW_LIBS)" LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
	NETLIST=$(2) STAGES=$(3)/synth_stages SYNTH_THREADS=$(SYNTH_THREADS) \
	CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	$(SYNTH_TOOL) tools/synthesis.tcl 2>&1 | tee $(3)/synth.log
endef

define synthesize
$(call synthesize_files,$(RTL_FILES),$(SYNTH_NETLIST),$(BUILD_DIR))
endef

# layout, one stage a session
# steps of the layout tool's own that the flow scripts call through hooks
LAYOUT_HOOKS = tools/track_hook.tcl

define run_layout
	BUILD_DIR=$(BUILD_DIR) NETLIST=$(SYNTH_NETLIST) SDC=$(SDC) THREADS=$(LAYOUT_THREADS) TRACK_HOOK=tools/track_hook.tcl \
	$(LAYOUT_TOOL) -no_splash -threads $(LAYOUT_THREADS) -exit flow/$(1).tcl 2>&1 | tee $(BUILD_DIR)/$(1).log
endef

# hand-off views, one part a session: the layout's views, then the constraints and the timing model of each
# mode and corner
define run_handoff
	BUILD_DIR=$(HANDOFF_SOURCE) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_PART=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) SDC=$(4) \
	HANDOFF_TIMING_HOOK=$(HANDOFF_TIMING_HOOK) THREADS=$(HANDOFF_THREADS) \
	$(LAYOUT_TOOL) -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl 2>&1 \
	    | tee $(HANDOFF_DIR)/work/$(1)$(if $(2),_$(2)_$(3)).log
endef

# equivalence: $(1) RTL files, $(2) netlist, $(3) synthesis stages, $(4) work folder
# The checker refuses paths through the build link and inputs in its own folder, so it runs in the
# resolved folder with its inputs one level down. The scan outputs are taken off both sides, and
# scan_en is held low, so the stitched chains are compared in functional mode. Where the RTL leaves
# a value open (x, a read past the end of an array), the reference's x is taken as a don't care.
EQUIV_BUDGET ?= 3600
comma := ,
empty :=
space := $(empty) $(empty)

define prove_equivalence_files
	rm -rf $(4)
	mkdir -p $(4)/inputs
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) -G LANES=$(LANES) --remove-port scan_out \
	    --findings $(4)/inputs/findings.txt -o $(4)/inputs/reference.v $(1)
	python3 tools/strip_ports.py $(DESIGN) $(2) $(4)/inputs/netlist.v scan_out
	cp -r $(3) $(4)/inputs/stages
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(4)/inputs/findings.txt; then golden_x=dont_care; fi; \
	sed -e "s|@TOP@|$(DESIGN)|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" \
	    tools/equivalence.yaml > $(4)/job.yaml
	cd $$(cd $(4) && pwd -P) && $(EQUIV_TOOL) --config job.yaml
endef

# one netlist against another, both with their scan outputs taken off: $(1) golden, $(2) candidate, $(3) work
# folder
define prove_netlist_equivalence
	rm -rf $(3)
	mkdir -p $(3)/inputs
	python3 tools/strip_ports.py $(DESIGN) $(1) $(3)/inputs/golden.v scan_out
	python3 tools/strip_ports.py $(DESIGN) $(2) $(3)/inputs/netlist.v scan_out
	sed -e "s|@TOP@|$(DESIGN)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" \
	    tools/equivalence_netlists.yaml > $(3)/job.yaml
	cd $$(cd $(3) && pwd -P) && $(EQUIV_TOOL) --config job.yaml
endef

# the layout netlist against the RTL
define prove_equivalence
$(call prove_equivalence_files,$(RTL_FILES),$(NETLIST),$(BUILD_DIR)/synth_stages,$(BUILD_DIR)/equivalence)
endef

# the ECO stage, on the current build's routed database
define run_eco_layout
	BUILD_DIR=$(BUILD_DIR) ECO_DIR=$(ECO_DIR) ECO_PLAN=$(ECO_DIR)/eco_plan.tcl START_SPEF=$(BUILD_DIR)/finish.spef \
	SDC=$(SDC) THREADS=$(LAYOUT_THREADS) \
	$(LAYOUT_TOOL) -no_splash -threads $(LAYOUT_THREADS) -exit eco/eco_layout.tcl 2>&1 | tee $(ECO_DIR)/eco.log
endef
