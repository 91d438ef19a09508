SYNTH_TOOL = gatesyn
LAYOUT_TOOL = laypnr
EQUIV_TOOL = eqcheck

SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version)
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) --version)

# synthesis
define synthesize
	DESIGN=$(DESIGN) LANES=$(LANES) SDC_MODE=synthesis RTL_FILES="$(RTL_FILES)" SDC=$(SDC) \
	LIB_FILES="$(SLOW_LIBS)" LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
	NETLIST=$(SYNTH_NETLIST) STAGES=$(BUILD_DIR)/synth_stages SYNTH_THREADS=$(SYNTH_THREADS) \
	CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	$(SYNTH_TOOL) tools/synthesis.tcl 2>&1 | tee $(BUILD_DIR)/synth.log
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
	BUILD_DIR=$(BUILD_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_PART=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) SDC=$(4) \
	HANDOFF_TIMING_HOOK=$(HANDOFF_TIMING_HOOK) THREADS=$(HANDOFF_THREADS) \
	$(LAYOUT_TOOL) -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl 2>&1 \
	    | tee $(HANDOFF_DIR)/work/$(1)$(if $(2),_$(2)_$(3)).log
endef

# equivalence
# The checker refuses paths through the build link and inputs in its own folder, so it runs in the
# resolved folder with its inputs one level down. The scan outputs are taken off both sides, and
# scan_en is held low, so the stitched chains are compared in functional mode. Where the RTL leaves
# a value open (x, a read past the end of an array), the reference's x is taken as a don't care.
EQUIV_BUDGET ?= 3600
comma := ,
empty :=
space := $(empty) $(empty)

define prove_equivalence
	rm -rf $(BUILD_DIR)/equivalence
	mkdir -p $(BUILD_DIR)/equivalence/inputs
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) -G LANES=$(LANES) --remove-port scan_out \
	    --findings $(BUILD_DIR)/equivalence/inputs/findings.txt -o $(BUILD_DIR)/equivalence/inputs/reference.v $(RTL_FILES)
	python3 tools/strip_ports.py $(DESIGN) $(NETLIST) $(BUILD_DIR)/equivalence/inputs/netlist.v scan_out
	cp -r $(BUILD_DIR)/synth_stages $(BUILD_DIR)/equivalence/inputs/stages
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(BUILD_DIR)/equivalence/inputs/findings.txt; then golden_x=dont_care; fi; \
	sed -e "s|@TOP@|$(DESIGN)|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" \
	    tools/equivalence.yaml > $(BUILD_DIR)/equivalence/job.yaml
	cd $$(cd $(BUILD_DIR)/equivalence && pwd -P) && $(EQUIV_TOOL) --config job.yaml
endef
