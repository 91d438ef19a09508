# eco stage: release 2.1
# A functional change after the layout is released is made in the metal layers of the current build's routed
# database, with its spare cells. The patches in eco/ are applied to a copy of the RTL, model and testbench,
# which stay as they are; the model and testbench are the locked ones.
ECO_DIR = build/$(DESIGN)_eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch)
ECO_RTL_FILES = $(RTL_FILES:%=$(ECO_SRC)/%)
ECO_SYNTH_NETLIST = $(ECO_DIR)/synth.v
ECO_SIGNOFF_CONFIG ?= signoff/$(DESIGN)_eco.toml

$(ECO_DIR):
	mkdir -p $@

# the patched copy; rtl.sum and sources.sum hold the fingerprints of the patched files, so that later stages
# follow their content
$(ECO_DIR)/sources.key: $(RTL_FILES) $(wildcard model/*.sv tb/*.sv) $(ECO_PATCHES) FORCE | $(ECO_DIR)
	$(call write_key,eco sources)

$(ECO_DIR)/sources.sum $(ECO_DIR)/rtl.sum &: $(ECO_DIR)/sources.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -N -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && sha256sum rtl/*.sv > $(CURDIR)/$(ECO_DIR)/rtl.sum.new
	cd $(ECO_SRC) && sha256sum rtl/*.sv model/*.sv tb/*.sv > $(CURDIR)/$(ECO_DIR)/sources.sum.new
	for sum in rtl sources; do \
	    if cmp -s $(ECO_DIR)/$$sum.sum.new $(ECO_DIR)/$$sum.sum; then rm $(ECO_DIR)/$$sum.sum.new; \
	    else mv $(ECO_DIR)/$$sum.sum.new $(ECO_DIR)/$$sum.sum; fi; \
	done
	touch $(ECO_DIR)/sources.sum $(ECO_DIR)/rtl.sum

eco_sources: $(ECO_DIR)/sources.sum

# synthesis of the changed rtl
$(ECO_DIR)/synth.key: $(ECO_DIR)/rtl.sum $(SDC) tools/synthesis.tcl FORCE | $(ECO_DIR)
	$(call write_key,$(DESIGN) LANES=$(LANES) CLOCK_GATES=$(CLOCK_GATE_CELL):$(CLOCK_GATE_MIN_BITS) $(SLOW_LIBS) $(TECH_LEF) $(SYNTH_VERSION))

$(ECO_SYNTH_NETLIST): $(ECO_DIR)/synth.key
	$(call synthesize_files,$(ECO_RTL_FILES),$(ECO_SYNTH_NETLIST),$(ECO_DIR))

eco_synth: $(ECO_SYNTH_NETLIST)

.PHONY: eco_sources eco_synth

# the change as the layout takes it in
ECO_LIBS = $(SLOW_LIBS)

$(ECO_DIR)/eco_plan.tcl: $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(BUILD_DIR)/finish.v eco/eco_cones.py
	python3 eco/eco_cones.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --layout $(BUILD_DIR)/finish.v \
	    $(addprefix --lib ,$(ECO_LIBS)) --top $(DESIGN) --plan $@ --report $(ECO_DIR)/eco_cones.txt

# the changed layout
$(ECO_DIR)/eco.key: $(ECO_DIR)/eco_plan.tcl $(BUILD_DIR)/finish.odb $(BUILD_DIR)/finish.spef $(SDC) eco/eco_layout.tcl \
    $(FLOW_SHARED) FORCE | $(ECO_DIR)
	$(call write_key,eco $(SLOW_LIBS) $(FAST_LIBS) $(LAYOUT_VERSION))

$(ECO_DIR)/finish.odb $(ECO_DIR)/finish.def $(ECO_DIR)/finish.v $(ECO_DIR)/$(DESIGN).gds &: $(ECO_DIR)/eco.key
	$(run_eco_layout)

eco: $(ECO_DIR)/finish.odb

.PHONY: eco

# The ECO netlist is proved against the patched RTL in two steps: the patch's synthesized netlist against the
# RTL, then the ECO netlist against that netlist. The ECO netlist is the released logic with the patch in spare
# cells, which the stages of neither synthesis describe. The spare flops that the patch takes keep their names
# in the layout, so the second proof reads a copy of the ECO netlist with them renamed after their registers
# (eco_map.txt).
ECO_NETLIST ?= $(ECO_DIR)/finish.v
ECO_MAP ?= $(ECO_DIR)/eco_map.txt
ECO_EQUIVALENCE_DIR ?= $(ECO_DIR)/equivalence_layout

eco_equivalence: $(ECO_NETLIST) $(ECO_SYNTH_NETLIST)
	$(call prove_equivalence_files,$(ECO_RTL_FILES),$(ECO_SYNTH_NETLIST),$(ECO_DIR)/synth_stages,$(ECO_DIR)/equivalence)
	$(MAKE) eco_equivalence_layout

eco_equivalence_layout: $(ECO_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_MAP) eco/rename_registers.py
	mkdir -p $(ECO_EQUIVALENCE_DIR)_netlist
	python3 eco/rename_registers.py $(ECO_NETLIST) $(ECO_MAP) $(ECO_EQUIVALENCE_DIR)_netlist/finish.v
	$(call prove_netlist_equivalence,$(ECO_SYNTH_NETLIST),$(ECO_EQUIVALENCE_DIR)_netlist/finish.v,$(ECO_EQUIVALENCE_DIR))

# must fail: the second proof on a copy of the ECO netlist with the first spare NAND gate that the patch took as a
# NAND turned into a NOR (as an inverter, with its inputs joined, it would read the same)
eco_equivalence_broken: $(ECO_NETLIST) $(ECO_SYNTH_NETLIST)
	mkdir -p $(ECO_DIR)/broken
	spare=$$(awk '$$1 ~ /_nand2_[0-9]+:$$/ && !/\(as / {sub(":", "", $$1); print $$1; exit}' $(ECO_DIR)/eco_changes.txt); \
	[ -n "$$spare" ] && awk -v spare="$$spare" '!done && $$1 == "sg13g2_nand2_1" && $$2 == spare \
	    {sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); done = 1} {print}' $(ECO_NETLIST) > $(ECO_DIR)/broken/finish.v
	! cmp -s $(ECO_NETLIST) $(ECO_DIR)/broken/finish.v
	! $(MAKE) eco_equivalence_layout ECO_NETLIST=$(ECO_DIR)/broken/finish.v ECO_EQUIVALENCE_DIR=$(ECO_DIR)/equivalence_broken

.PHONY: eco_equivalence eco_equivalence_layout eco_equivalence_broken

# the project's own checks on the change: the four-state reset of the patched RTL, then the reset, scan and
# gate checks of the ECO netlist under the patched testbench, and the layout checks on the ECO's layout
ECO_CHECKS_DIR = build/checks_eco

eco_checks: $(ECO_DIR)/finish.def $(ECO_DIR)/finish.v $(ECO_DIR)/sources.sum
	$(MAKE) checks RTL_FILES="$(ECO_RTL_FILES)" SCAN_NETLIST=$(ECO_DIR)/finish.v GATE_DESIGN=eco/design.json \
	    CHECKS_DIR=$(ECO_CHECKS_DIR)
	$(MAKE) layout_checks LAYOUT_CHECK_DEF=$(ECO_DIR)/finish.def UNIT_GATE_TIMING_LAYOUT=$(ECO_DIR) \
	    UNIT_GATE_TIMING_DIR=$(ECO_DIR)/unit_gate_timing

.PHONY: eco_checks

# the names in the change's sign-off configuration against the ECO's: the frozen check's exceptions and the
# crossing entries of the spare flops that became registers
eco_frozen_list: $(ECO_DIR)/finish.def
	python3 eco/check_frozen_list.py $(ECO_SIGNOFF_CONFIG) $(ECO_DIR)/eco_frozen.txt $(ECO_MAP)

# must fail: the same with one spare flop left out of the ECO's map
eco_frozen_list_broken: $(ECO_DIR)/finish.def
	! python3 eco/check_frozen_list.py $(ECO_SIGNOFF_CONFIG) $(ECO_DIR)/eco_frozen.txt $(ECO_MAP) \
	    --drop $$(awk '{print $$1; exit}' $(ECO_MAP))

.PHONY: eco_frozen_list eco_frozen_list_broken

# hand-off views of the change, from the ECO's final layout, with the pin check against the released pin table
eco_handoff: $(ECO_DIR)/finish.odb
	$(MAKE) handoff HANDOFF_SOURCE=$(ECO_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff

.PHONY: eco_handoff

# the change's sign-off and the project's own checks on it
ECO_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_eco
ECO_SIGNOFF_ARGS ?=

eco_signoff: $(ECO_DIR)/finish.odb $(ECO_DIR)/sources.sum
	@[ -f $(ECO_SIGNOFF_CONFIG) ] || { echo "the ECO's sign-off configuration $(ECO_SIGNOFF_CONFIG) is missing"; exit 1; }
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_ARGS)
	$(MAKE) eco_frozen_list eco_frozen_list_broken eco_lockstep eco_lockstep_broken eco_checks eco_equivalence

.PHONY: eco_signoff

# lockstep of release 2.0 against release 2.1
include tests/eco_lockstep.mk

# picture of the ECO's layout with the spares that it took in red
ECO_PICTURE ?= runs/layout_release_2_1.png

eco_picture: $(ECO_DIR)/finish.def
	taken=$$(awk '$$1 ~ /^spare_g[0-9]+_[a-z0-9_]+:$$/ {sub(":", "", $$1); printf "%s%s", sep, $$1; sep = "|"}' \
	    $(ECO_DIR)/eco_changes.txt); \
	[ -n "$$taken" ] && python3 scripts/layout_picture.py $(ECO_DIR)/finish.def $(ECO_PICTURE) --mark "^($$taken)$$"

.PHONY: eco_picture
