DESIGN = epinal_abd
BUILD_DIR = build/$(DESIGN)

LANES ?= 10
# the fewest register bits that share an enable to get a clock gate (0: none but those of the RTL)
CLOCK_GATE_CELL = sg13g2_slgcp_1
CLOCK_GATE_MIN_BITS ?= 8
SYNTH_THREADS ?= 4
LAYOUT_THREADS ?= 8
EQUIV_THREADS ?= 4

RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
SDC = constraints/$(DESIGN).sdc

# kit views, as the sign-off reads them
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF = $(PLATFORM_DIR)/lef/$(SRAM).lef
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
TYPICAL_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export PDK_ROOT FLOW_HOME PLATFORM_DIR CELL_GDS SRAM_GDS TECH_LEF CELL_LEF SRAM_LEF SLOW_LIBS TYPICAL_LIBS FAST_LIBS

SYNTH_NETLIST = $(BUILD_DIR)/synth.v
NETLIST ?= $(BUILD_DIR)/place.v

include tools/tools.mk
include tools/checks_tools.mk
include tests/checks.mk
include tests/lockstep.mk

SHELL = bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth equivalence ci clean FORCE

all: place

$(BUILD_DIR):
	mkdir -p $@

# Each stage is redone when the fingerprint of its inputs, scripts and settings changes. The key file is
# rewritten only then, so its date moves with the content and not with the dates of the inputs.
define write_key
@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(BUILD_DIR)/synth.key: $(RTL_FILES) $(SDC) tools/synthesis.tcl FORCE | $(BUILD_DIR)
	$(call write_key,$(DESIGN) LANES=$(LANES) CLOCK_GATES=$(CLOCK_GATE_CELL):$(CLOCK_GATE_MIN_BITS) $(SLOW_LIBS) $(TECH_LEF) $(SYNTH_VERSION))

$(SYNTH_NETLIST): $(BUILD_DIR)/synth.key
	$(synthesize)

synth: $(SYNTH_NETLIST)

# layout
# Stages run in this order, each on the database of the one before. A stage takes part once its
# script exists in flow/, and other files there are shared by every stage.
FLOW_STAGES = floorplan global_place place cts route finish
LAYOUT_STAGES = $(foreach stage,$(FLOW_STAGES),$(if $(wildcard flow/$(stage).tcl),$(stage)))
FLOW_SHARED = $(filter-out $(FLOW_STAGES:%=flow/%.tcl) flow/handoff.tcl,$(wildcard flow/*)) scripts/extract_parasitics.tcl

define layout_stage
$(BUILD_DIR)/$(1).key: $(2) $(SDC) flow/$(1).tcl $(FLOW_SHARED) $(LAYOUT_HOOKS) FORCE | $(BUILD_DIR)
	$$(call write_key,$(1) $(SLOW_LIBS) $(FAST_LIBS) $(LAYOUT_VERSION))

$(BUILD_DIR)/$(1).odb $(BUILD_DIR)/$(1).def $(BUILD_DIR)/$(1).v &: $(BUILD_DIR)/$(1).key
	$$(call run_layout,$(1))

.PHONY: $(1)
$(1): $(BUILD_DIR)/$(1).odb
endef

floorplan.input = $(SYNTH_NETLIST)
global_place.input = $(BUILD_DIR)/floorplan.odb
place.input = $(BUILD_DIR)/global_place.odb
cts.input = $(BUILD_DIR)/place.odb
route.input = $(BUILD_DIR)/cts.odb
finish.input = $(BUILD_DIR)/route.odb

$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage),$($(stage).input))))

# equivalence
equivalence: $(NETLIST) $(SYNTH_NETLIST)
	$(prove_equivalence)

# continuous integration
# The bench builds for longer than all other checks together, so the two parts run side by side.
ci:
	$(MAKE) -j 2 ci_bench ci_layout

ci_bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants

ci_layout:
	$(MAKE) lockstep
	$(MAKE) held_words held_words_broken
	$(MAKE) bench_faults
	$(MAKE) place
	CHECK_DEF=$(BUILD_DIR)/place.def openroad -no_splash -exit scripts/check_floorplan.tcl
	CHECK_DEF=$(BUILD_DIR)/place.def openroad -no_splash -exit scripts/check_clock_gates.tcl
	$(MAKE) equivalence
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/place.def --out build/signoff/$(DESIGN)_early

# feed points of the drop analysis, from the routed layout
signoff/$(DESIGN).power.toml: $(BUILD_DIR)/finish.def scripts/power_sources.tcl
	LAYOUT_DEF=$(BUILD_DIR)/finish.def SOURCES_TOML=$@ openroad -no_splash -exit scripts/power_sources.tcl

SIGNOFF_OUT ?= build/signoff/$(DESIGN)

# layout checks of the project's own
LAYOUT_CHECK_DEF ?= $(BUILD_DIR)/finish.def

layout_checks: $(LAYOUT_CHECK_DEF)
	CHECK_DEF=$(LAYOUT_CHECK_DEF) openroad -no_splash -exit scripts/check_floorplan.tcl
	CHECK_DEF=$(LAYOUT_CHECK_DEF) openroad -no_splash -exit scripts/check_layout.tcl
	CHECK_DEF=$(LAYOUT_CHECK_DEF) openroad -no_splash -exit scripts/check_clock_gates.tcl
	$(MAKE) unit_gate_timing

# power by clock tree level and by unit, from the sign-off's per-instance table of the final netlist
POWER_TABLE = $(SIGNOFF_OUT)/power/instances.tsv
POWER_NETLIST = $(SIGNOFF_OUT)/layout/final.v

power_breakdown: scripts/power_breakdown.py
	python3 scripts/power_breakdown.py --netlist $(POWER_NETLIST) --power $(POWER_TABLE) --clock clk --clock pclk \
	    --units $(BUILD_DIR)/power_units.tsv | tee $(BUILD_DIR)/power_breakdown.rst

# must fail: the table with one line cut short
power_breakdown_broken: scripts/power_breakdown.py
	head -100 $(POWER_TABLE) | sed '$$s/\t[^\t]*$$//' > $(BUILD_DIR)/power_cut.tsv
	! python3 scripts/power_breakdown.py --netlist $(POWER_NETLIST) --power $(BUILD_DIR)/power_cut.tsv

# unit clock gates: clock arrival and enable slack in both modes at both corners, with each corner's wires
UNIT_GATE_TIMING_DIR = $(BUILD_DIR)/unit_gate_timing
UNIT_GATE_TIMING_LAYOUT ?= $(BUILD_DIR)

UNIT_GATE_TIMING_SDC ?= $(SDC)
UNIT_GATE_TIMING_MODES ?= func shift

unit_gate_timing: $(UNIT_GATE_TIMING_LAYOUT)/finish.def scripts/unit_gate_timing.tcl
	mkdir -p $(UNIT_GATE_TIMING_DIR)
	for mode in $(UNIT_GATE_TIMING_MODES); do for corner in slow fast; do \
	    libs="$(SLOW_LIBS)"; if [ $$corner = fast ]; then libs="$(FAST_LIBS)"; fi; \
	    GATE_TIMING_MODE=$$mode GATE_TIMING_CORNER=$$corner SDC=$(UNIT_GATE_TIMING_SDC) LAYOUT_DEF=$(UNIT_GATE_TIMING_LAYOUT)/finish.def \
	    LAYOUT_SPEF=$(UNIT_GATE_TIMING_LAYOUT)/finish_$$corner.spef CORNER_LIBS="$$libs" \
	    GATE_TIMING_FILE=$(UNIT_GATE_TIMING_DIR)/$${mode}_$$corner.txt \
	    openroad -no_splash -exit scripts/unit_gate_timing.tcl > $(UNIT_GATE_TIMING_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { grep FAIL $(UNIT_GATE_TIMING_DIR)/$${mode}_$$corner.log; tail -3 $(UNIT_GATE_TIMING_DIR)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(foreach mode,$(UNIT_GATE_TIMING_MODES),$(UNIT_GATE_TIMING_DIR)/$(mode)_{slow,fast}.txt) \
	    | awk 'NR == 1 || $$1 != "mode"' | tee $(UNIT_GATE_TIMING_DIR)/summary.txt

# must fail: tvalid arriving 8.5 ns after the clock leaves the capture gate's enable no time
unit_gate_timing_broken: $(BUILD_DIR)/finish.def scripts/unit_gate_timing.tcl
	mkdir -p $(BUILD_DIR)/unit_gate_timing_broken
	{ cat $(SDC); echo 'set_input_delay -clock clk -max 8.5 [get_ports s_axis_tvalid]'; } \
	    > $(BUILD_DIR)/unit_gate_timing_broken/late_tvalid.sdc
	! $(MAKE) unit_gate_timing UNIT_GATE_TIMING_MODES=func UNIT_GATE_TIMING_DIR=$(BUILD_DIR)/unit_gate_timing_broken \
	    UNIT_GATE_TIMING_SDC=$(BUILD_DIR)/unit_gate_timing_broken/late_tvalid.sdc

# the whole sign-off, from a clean checkout: every stage to GDS, the sign-off command, then the project's
# own checks on the final layout
signoff: $(BUILD_DIR)/finish.odb signoff/$(DESIGN).power.toml
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)
	$(MAKE) power_breakdown
	$(MAKE) layout_checks
	$(MAKE) checks SCAN_NETLIST=$(BUILD_DIR)/finish.v
	$(MAKE) lockstep
	$(MAKE) equivalence NETLIST=$(BUILD_DIR)/finish.v

# picture of the routed layout, spare cells and unit clock gates in red
LAYOUT_PICTURE ?= runs/layout_release_2_3.png

picture: $(BUILD_DIR)/finish.def scripts/layout_picture.py
	python3 scripts/layout_picture.py $< $(LAYOUT_PICTURE) --mark '^(spare_|u_gate_[a-z_0-9]*[.]u_cell$$)'

.PHONY: ci ci_bench ci_layout signoff picture layout_checks unit_gate_timing unit_gate_timing_broken power_breakdown power_breakdown_broken

# hand-off views
# the routed design is read as it stands and never remade; each timing model gets a session of its own
# the final layout that the views are made from, and where they go
HANDOFF_SOURCE ?= $(BUILD_DIR)
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_TIMING_HOOK = tools/handoff_timing_hook.tcl
HANDOFF_VIEWS = func_slow func_fast shift_slow shift_fast
HANDOFF_LAYOUT_VIEWS = $(addprefix $(HANDOFF_DIR)/$(DESIGN),.lef .v _slow.spef _fast.spef)
HANDOFF_LIBS_slow = $(SLOW_LIBS)
HANDOFF_LIBS_fast = $(FAST_LIBS)
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

$(HANDOFF_DIR)/work:
	mkdir -p $@

$(HANDOFF_DIR)/work/handoff.key: $(SDC) flow/handoff.tcl flow/setup.tcl flow/settings.tcl scripts/handoff_sdc.tcl \
    scripts/extract_parasitics.tcl $(HANDOFF_TIMING_HOOK) FORCE | $(HANDOFF_DIR)/work
	@{ echo 'handoff $(SLOW_LIBS) $(FAST_LIBS) $(LAYOUT_VERSION)'; sha256sum $(HANDOFF_SOURCE)/finish.odb $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Views of earlier runs go first, so that none is left that this run did not write.
$(HANDOFF_LAYOUT_VIEWS) &: $(HANDOFF_DIR)/work/handoff.key
	rm -f $(HANDOFF_DIR)/*.sdc $(HANDOFF_DIR)/*.lib $(HANDOFF_DIR)/*.txt
	$(call run_handoff,layout,,,$(SDC))

# constraints and timing models by mode and corner
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_LAYOUT_VIEWS)
	$(call run_handoff,constraints,$(call view_mode,$*),$(call view_corner,$*),$(SDC))

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DIR)/$(DESIGN)_%.sdc
	$(call run_handoff,model,$(call view_mode,$*),$(call view_corner,$*),$<)

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_SOURCE)/$(DESIGN).gds | $(HANDOFF_DIR)/work
	cp $< $@

# checks of the views
$(HANDOFF_DIR)/work/%_sdc_check.txt: $(HANDOFF_DIR)/$(DESIGN)_%.lib scripts/handoff_sdc_check.py
	python3 scripts/handoff_sdc_check.py $(HANDOFF_DIR)/work/$*_flow.sdc $(HANDOFF_DIR)/work/$*_read.sdc \
	    $(HANDOFF_DIR)/work/$*_arrival.txt | tee $@

$(HANDOFF_DIR)/work/%_read_back.txt: $(HANDOFF_DIR)/$(DESIGN)_%.sdc scripts/handoff_read_back.tcl
	DESIGN=$(DESIGN) READ_BACK_SDC=$< READ_BACK_LIBS="$(HANDOFF_LIBS_$(call view_corner,$*))" \
	READ_BACK_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v READ_BACK_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$(call view_corner,$*).spef \
	    sta -no_splash -exit scripts/handoff_read_back.tcl 2>&1 | tee $@

$(HANDOFF_DIR)/work/%_flat.tsv: $(HANDOFF_DIR)/work/%_read_back.txt scripts/handoff_port_timing.tcl
	DESIGN=$(DESIGN) PORT_TIMING_VIEW=flat PORT_TIMING_SDC=$(HANDOFF_DIR)/$(DESIGN)_$*.sdc PORT_TIMING_OUT=$@ \
	PORT_TIMING_LIBS="$(HANDOFF_LIBS_$(call view_corner,$*))" PORT_TIMING_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
	PORT_TIMING_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$(call view_corner,$*).spef \
	    sta -no_splash -exit scripts/handoff_port_timing.tcl 2>&1 | tee $(HANDOFF_DIR)/work/$*_flat.log

$(HANDOFF_DIR)/work/%_model.tsv: $(HANDOFF_DIR)/$(DESIGN)_%.lib scripts/handoff_port_timing.tcl
	DESIGN=$(DESIGN) PORT_TIMING_VIEW=model PORT_TIMING_SDC=$(HANDOFF_DIR)/$(DESIGN)_$*.sdc PORT_TIMING_OUT=$@ \
	PORT_TIMING_MODEL=$< sta -no_splash -exit scripts/handoff_port_timing.tcl 2>&1 | tee $(HANDOFF_DIR)/work/$*_model.log

$(HANDOFF_DIR)/model_check.txt: $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/work/$(view)_flat.tsv \
    $(HANDOFF_DIR)/work/$(view)_model.tsv) scripts/handoff_model_check.py
	python3 scripts/handoff_model_check.py --out $@ $(foreach view,$(HANDOFF_VIEWS),\
	    $(view):$(HANDOFF_DIR)/$(DESIGN)_$(view).sdc:$(HANDOFF_DIR)/work/$(view)_flat.tsv:$(HANDOFF_DIR)/work/$(view)_model.tsv)

# clock insertion delay and the settling of the test inputs on the final layout, at each corner
$(HANDOFF_DIR)/timing_%.txt: $(HANDOFF_LAYOUT_VIEWS) scripts/integration_timing.tcl
	for part in clocks inputs; do \
	    LAYOUT_DEF=$(HANDOFF_SOURCE)/finish.def LAYOUT_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$*.spef CORNER_LIBS="$(HANDOFF_LIBS_$*)" \
	    SDC=$(SDC) INTEGRATION_PART=$$part INSERTION_FILE=$(HANDOFF_DIR)/work/timing_$*_$$part.txt \
	    openroad -no_splash -exit scripts/integration_timing.tcl > $(HANDOFF_DIR)/work/timing_$*_$$part.log 2>&1 \
	    || { tail -5 $(HANDOFF_DIR)/work/timing_$*_$$part.log; exit 1; }; \
	done
	cat $(HANDOFF_DIR)/work/timing_$*_clocks.txt $(HANDOFF_DIR)/work/timing_$*_inputs.txt | tee $@

# the abstract keeps the size and pins of release 1.1's
HANDOFF_PIN_SAME_AS ?= tests/cases/abstract_pins_release_1_1.tsv
HANDOFF_PIN_CHECK = python3 scripts/check_abstract_pins.py --lef $(HANDOFF_DIR)/$(DESIGN).lef \
    --gds $(HANDOFF_DIR)/$(DESIGN).gds --netlist $(HANDOFF_DIR)/$(DESIGN).v --top $(DESIGN) --map $(PLATFORM_DIR)/sg13g2.map \
    $(if $(HANDOFF_PIN_SAME_AS),--same-as $(HANDOFF_PIN_SAME_AS))

$(HANDOFF_DIR)/pin_check.txt: $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_DIR)/$(DESIGN).gds scripts/check_abstract_pins.py \
    $(HANDOFF_PIN_SAME_AS)
	$(HANDOFF_PIN_CHECK) | tee $@

# must fail: the pin check on a copy of the LEF with apb_pready moved, on the views as they stand
handoff_check_broken: | $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_DIR)/$(DESIGN).gds
	$(HANDOFF_PIN_CHECK) --move-pin apb_pready --moved-lef $(HANDOFF_DIR)/work/moved_pin.lef

handoff: $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_DIR)/$(DESIGN).gds $(foreach view,$(HANDOFF_VIEWS),\
    $(HANDOFF_DIR)/$(DESIGN)_$(view).sdc $(HANDOFF_DIR)/$(DESIGN)_$(view).lib $(HANDOFF_DIR)/work/$(view)_sdc_check.txt \
    $(HANDOFF_DIR)/work/$(view)_read_back.txt) $(HANDOFF_DIR)/model_check.txt $(HANDOFF_DIR)/pin_check.txt \
    $(HANDOFF_DIR)/timing_slow.txt $(HANDOFF_DIR)/timing_fast.txt

.PHONY: handoff handoff_check_broken

clean:
	rm -rf $(BUILD_DIR)
