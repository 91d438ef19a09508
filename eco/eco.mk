# eco stage
# a functional change after the layout is released is copied into the routed database of the current build
# instead of going through the flow again. the changed rtl comes from ECO_RTL_DIR, which holds every rtl file
# of design.json by its name under rtl/. make signoff and make ci never run this stage.
ECO_DIR = build/$(DESIGN)_eco
ECO_RTL_DIR ?=
ECO_RTL_FILES = $(if $(ECO_RTL_DIR),$(RTL_FILES:rtl/%=$(ECO_RTL_DIR)/%))
ECO_SYNTH_NETLIST = $(ECO_DIR)/synth.v
ECO_SIGNOFF_CONFIG ?= signoff/$(DESIGN)_eco.toml

# Without the changed rtl the stage stops before anything is made, since its first prerequisites would
# otherwise synthesize and lay out the current rtl.
ifneq ($(filter eco eco_%,$(MAKECMDGOALS)),)
ifeq ($(ECO_RTL_DIR),)
$(error the ECO stage needs ECO_RTL_DIR, the folder of the changed RTL)
endif
endif

$(ECO_DIR):
	mkdir -p $@

# fingerprint of the changed rtl, rewritten only when its content changes
$(ECO_DIR)/rtl.sum: FORCE | $(ECO_DIR)
	@if [ -z '$(ECO_RTL_DIR)' ]; then echo "the ECO stage needs ECO_RTL_DIR, the folder of the changed RTL"; exit 1; fi
	@for file in $(ECO_RTL_FILES); do \
	    [ -f $$file ] || { echo "$$file is missing: ECO_RTL_DIR must hold every RTL file of design.json"; exit 1; }; \
	done
	@sha256sum $(ECO_RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# design description of the changed rtl, for its sign-off configuration
$(ECO_DIR)/design.json: design.json $(ECO_DIR)/rtl.sum
	python3 -c 'import json, sys; design = json.load(open("design.json")); design["files"] = sys.argv[1:]; \
	    print(json.dumps(design, indent=1))' $(ECO_RTL_FILES) > $@

eco_sources: $(ECO_DIR)/rtl.sum $(ECO_DIR)/design.json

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

# The ECO netlist is proved against the changed rtl in two steps, through the change's synthesized netlist,
# because it is the old logic with the new cones copied in, which the stages of neither synthesis describe. A
# proof against the rtl in one step found no relation between the registers within the hour.
ECO_NETLIST ?= $(ECO_DIR)/finish.v
ECO_EQUIVALENCE_DIR ?= $(ECO_DIR)/equivalence_layout

eco_equivalence: $(ECO_NETLIST) $(ECO_SYNTH_NETLIST)
	$(call prove_equivalence_files,$(ECO_RTL_FILES),$(ECO_SYNTH_NETLIST),$(ECO_DIR)/synth_stages,$(ECO_DIR)/equivalence)
	$(MAKE) eco_equivalence_layout

eco_equivalence_layout: $(ECO_NETLIST) $(ECO_SYNTH_NETLIST)
	$(call prove_netlist_equivalence,$(ECO_SYNTH_NETLIST),$(ECO_NETLIST),$(ECO_EQUIVALENCE_DIR))

# must fail: the second proof on a copy of the ECO netlist with its first new NAND gate turned into a NOR
eco_equivalence_broken: $(ECO_NETLIST) $(ECO_SYNTH_NETLIST)
	mkdir -p $(ECO_DIR)/broken
	awk '!done && /sg13g2_nand2_1 \\[^ ]*\.eco/ {sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); done = 1} {print}' \
	    $(ECO_NETLIST) > $(ECO_DIR)/broken/finish.v
	! cmp -s $(ECO_NETLIST) $(ECO_DIR)/broken/finish.v
	! $(MAKE) eco_equivalence_layout ECO_NETLIST=$(ECO_DIR)/broken/finish.v ECO_EQUIVALENCE_DIR=$(ECO_DIR)/equivalence_broken

.PHONY: eco_equivalence eco_equivalence_layout eco_equivalence_broken

# the project's own checks on the change: the four-state reset of the changed rtl, then the reset, scan and
# clock gate checks and the layout checks on the ECO's netlist and layout
ECO_CHECKS_DIR = build/checks_eco

eco_checks: $(ECO_DIR)/finish.def $(ECO_DIR)/finish.v $(ECO_DIR)/rtl.sum
	$(MAKE) checks RTL_FILES="$(ECO_RTL_FILES)" SCAN_NETLIST=$(ECO_DIR)/finish.v CHECKS_DIR=$(ECO_CHECKS_DIR)
	$(MAKE) layout_checks LAYOUT_CHECK_DEF=$(ECO_DIR)/finish.def

.PHONY: eco_checks

# the frozen check's exceptions in the change's sign-off configuration against what the ECO changed
eco_frozen_list: $(ECO_DIR)/finish.def
	python3 eco/check_frozen_list.py $(ECO_SIGNOFF_CONFIG) $(ECO_DIR)/eco_frozen.txt

# must fail: the same with one removed cell left out of the ECO's list
eco_frozen_list_broken: $(ECO_DIR)/finish.def
	! python3 eco/check_frozen_list.py $(ECO_SIGNOFF_CONFIG) $(ECO_DIR)/eco_frozen.txt \
	    --drop $$(awk '$$1 == "removed" {print $$2; exit}' $(ECO_DIR)/eco_frozen.txt)

.PHONY: eco_frozen_list eco_frozen_list_broken

# hand-off views of the change, from the ECO's final layout; the pin check also holds its abstract to the
# current build's
eco_handoff: $(ECO_DIR)/finish.odb | $(HANDOFF_DIR)/$(DESIGN).lef
	$(MAKE) handoff HANDOFF_SOURCE=$(ECO_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_PIN_SAME_AS=$(HANDOFF_DIR)/$(DESIGN).lef

.PHONY: eco_handoff

# the change's sign-off and the project's own checks on it
ECO_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_eco
ECO_SIGNOFF_ARGS ?=

eco_signoff: $(ECO_DIR)/finish.odb $(ECO_DIR)/design.json
	@[ -f $(ECO_SIGNOFF_CONFIG) ] || { echo "the ECO's sign-off configuration $(ECO_SIGNOFF_CONFIG) is missing"; exit 1; }
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_ARGS)
	$(MAKE) eco_frozen_list eco_frozen_list_broken eco_checks eco_equivalence

.PHONY: eco_signoff
