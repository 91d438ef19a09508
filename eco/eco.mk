# release 1.1
# The patches in eco/ are applied to a copy of the frozen RTL, model and testbench, which stay as they are.
ECO_DIR = build/$(DESIGN)_eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch)
ECO_RTL_FILES = $(RTL_FILES:%=$(ECO_SRC)/%)
ECO_SYNTH_NETLIST = $(ECO_DIR)/synth.v

$(ECO_DIR):
	mkdir -p $@

# the patched copy; sources.sum holds the fingerprint of every patched file, so that later stages follow
# their content
$(ECO_DIR)/sources.key: $(RTL_FILES) $(wildcard model/*.sv tb/*.sv) $(ECO_PATCHES) FORCE | $(ECO_DIR)
	$(call write_key,eco sources)

$(ECO_DIR)/sources.sum $(ECO_DIR)/rtl.sum &: $(ECO_DIR)/sources.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -N -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && sha256sum rtl/*.sv > $(CURDIR)/$(ECO_DIR)/rtl.sum
	cd $(ECO_SRC) && sha256sum rtl/*.sv model/*.sv tb/*.sv > $(CURDIR)/$@

eco_sources: $(ECO_DIR)/sources.sum

# synthesis of the patched RTL, with the settings of release 1.0
$(ECO_DIR)/synth.key: $(ECO_DIR)/rtl.sum $(SDC) tools/synthesis.tcl FORCE | $(ECO_DIR)
	$(call write_key,$(DESIGN) LANES=$(LANES) CLOCK_GATES=$(CLOCK_GATE_CELL):$(CLOCK_GATE_MIN_BITS) $(SLOW_LIBS) $(TECH_LEF) $(SYNTH_VERSION))

$(ECO_SYNTH_NETLIST): $(ECO_DIR)/synth.key
	$(call synthesize_files,$(ECO_RTL_FILES),$(ECO_SYNTH_NETLIST),$(ECO_DIR))

eco_synth: $(ECO_SYNTH_NETLIST)

.PHONY: eco_sources eco_synth

# the patch as the layout takes it in
ECO_LIBS = $(SLOW_LIBS)

$(ECO_DIR)/eco_plan.tcl: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(BUILD_DIR)/finish.v eco/eco_cones.py
	python3 eco/eco_cones.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --layout $(BUILD_DIR)/finish.v \
	    $(addprefix --lib ,$(ECO_LIBS)) --top $(DESIGN) --plan $@ --report $(ECO_DIR)/eco_cones.txt

# the layout of release 1.1
$(ECO_DIR)/eco.key: $(ECO_DIR)/eco_plan.tcl $(BUILD_DIR)/finish.odb $(BUILD_DIR)/finish.spef $(SDC) eco/eco_layout.tcl \
    $(FLOW_SHARED) FORCE | $(ECO_DIR)
	$(call write_key,eco $(SLOW_LIBS) $(FAST_LIBS) $(LAYOUT_VERSION))

$(ECO_DIR)/finish.odb $(ECO_DIR)/finish.def $(ECO_DIR)/finish.v $(ECO_DIR)/$(DESIGN).gds &: $(ECO_DIR)/eco.key
	$(run_eco_layout)

eco: $(ECO_DIR)/finish.odb

.PHONY: eco

# the ECO netlist against the patched RTL, in two proofs: the patch's synthesized netlist against the patched
# RTL, then the ECO netlist against that netlist. The ECO netlist is release 1.0's logic with the patch's cones
# copied in, which the stages of neither synthesis describe; a proof against the RTL in one step found no
# relation between the registers within the hour (run eco-proof-1).
ECO_NETLIST ?= $(ECO_DIR)/finish.v

ECO_EQUIVALENCE_DIR ?= $(ECO_DIR)/equivalence_layout

eco_equivalence: $(ECO_NETLIST) $(ECO_SYNTH_NETLIST)
	$(call prove_equivalence_files,$(ECO_RTL_FILES),$(ECO_SYNTH_NETLIST),$(ECO_DIR)/synth_stages,$(ECO_DIR)/equivalence)
	$(MAKE) eco_equivalence_layout

eco_equivalence_layout: $(ECO_NETLIST) $(ECO_SYNTH_NETLIST)
	$(call prove_netlist_equivalence,$(ECO_SYNTH_NETLIST),$(ECO_NETLIST),$(ECO_EQUIVALENCE_DIR))

.PHONY: eco_equivalence

# release 1.0's runs on both releases, side by side
include tests/eco_checks.mk

# the project's own checks on release 1.1: the four-state reset of the patched RTL, then the reset, scan,
# and clock gate checks and the layout checks on the ECO's netlist and layout
ECO_CHECKS_DIR = build/checks_eco

eco_checks: $(ECO_DIR)/finish.def $(ECO_DIR)/finish.v $(ECO_DIR)/sources.sum
	$(MAKE) checks RTL_FILES="$(ECO_RTL_FILES)" SCAN_NETLIST=$(ECO_DIR)/finish.v GATE_DESIGN=eco/design.json \
	    CHECKS_DIR=$(ECO_CHECKS_DIR)
	$(MAKE) layout_checks LAYOUT_CHECK_DEF=$(ECO_DIR)/finish.def

.PHONY: eco_checks

# the frozen check's exceptions against what the ECO changed
eco_frozen_list: $(ECO_DIR)/finish.def
	python3 eco/check_frozen_list.py signoff/$(DESIGN)_eco.toml $(ECO_DIR)/eco_frozen.txt

# must fail: the same with one removed cell left out of the ECO's list
eco_frozen_list_broken: $(ECO_DIR)/finish.def
	! python3 eco/check_frozen_list.py signoff/$(DESIGN)_eco.toml $(ECO_DIR)/eco_frozen.txt \
	    --drop $$(awk '$$1 == "removed" {print $$2; exit}' $(ECO_DIR)/eco_frozen.txt)

.PHONY: eco_frozen_list eco_frozen_list_broken

# hand-off views of release 1.1, made as release 1.0's are, from the ECO's final layout; the pin check also
# holds its abstract to release 1.0's
eco_handoff: $(ECO_DIR)/finish.odb | $(HANDOFF_DIR)/$(DESIGN).lef
	$(MAKE) handoff HANDOFF_SOURCE=$(ECO_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_PIN_SAME_AS=$(HANDOFF_DIR)/$(DESIGN).lef

.PHONY: eco_handoff

# the sign-off of release 1.1 and the project's own checks on it
ECO_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_eco
ECO_SIGNOFF_ARGS ?=

eco_signoff: $(ECO_DIR)/finish.odb
	signoff run signoff/$(DESIGN)_eco.toml --out $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_ARGS)
	$(MAKE) eco_frozen_list eco_frozen_list_broken eco_lockstep eco_lockstep_broken eco_checks eco_equivalence

.PHONY: eco_signoff

# must fail: the second proof on a copy of the ECO netlist with one copied gate of the peak detector turned from
# NAND into NOR
eco_equivalence_broken: $(ECO_NETLIST) $(ECO_SYNTH_NETLIST)
	mkdir -p $(ECO_DIR)/broken
	awk '!done && /sg13g2_nand2_1 \\u_detector\.eco/ {sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); done = 1} {print}' \
	    $(ECO_NETLIST) > $(ECO_DIR)/broken/finish.v
	! cmp -s $(ECO_NETLIST) $(ECO_DIR)/broken/finish.v
	! $(MAKE) eco_equivalence_layout ECO_NETLIST=$(ECO_DIR)/broken/finish.v ECO_EQUIVALENCE_DIR=$(ECO_DIR)/equivalence_broken

.PHONY: eco_equivalence_layout eco_equivalence_broken
