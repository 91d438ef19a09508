# the RTL against a copy of itself with every unit clock gate open
# Included by the top Makefile after tools/checks_tools.mk, which names the simulator.
OPEN_GATE = tests/cases/clock_gate_open.sv
LOCKSTEP_DIR = build/lockstep
REFERENCE_LIST = $(LOCKSTEP_DIR)/open_gates.txt

# these targets leave the default goal to the including Makefile
lockstep_default_goal := $(.DEFAULT_GOAL)

.PHONY: lockstep lockstep_broken reference_rtl fault_patches

$(REFERENCE_LIST): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(patsubst %/clock_gate.sv,$(OPEN_GATE),$(RTL_FILES)) > $@.new
	@grep -qx '$(OPEN_GATE)' $@.new || { echo "no clock_gate.sv among the RTL files"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

reference_rtl: $(REFERENCE_LIST)

# the twelve runs of the bench, the open-gate copy and the RTL side by side, every output compared in every
# cycle of both clocks
lockstep: $(REFERENCE_LIST) $(OPEN_GATE) $(RTL_FILES) tests/lockstep_tb.sv scripts/run_lockstep.py
	CHECK_SIMULATE='$(CHECK_RTL_SIMULATE)' \
	    python3 scripts/run_lockstep.py --reference $< --rtl $(RTL_FILES) --build $(LOCKSTEP_DIR)/open_gates

# must fail: one unit clock gate (LATE_GATE) opening one cycle late in a copy of the top; the target passes only
# when at least one run reports a mismatch at a port
LATE_GATE ?= u_gate_capture
BROKEN_SOURCE = $(filter %/$(DESIGN).sv,$(RTL_FILES))
BROKEN_TOP = $(LOCKSTEP_DIR)/unit_gate_late_rtl/$(DESIGN).sv

lockstep_broken: $(REFERENCE_LIST) $(OPEN_GATE) $(RTL_FILES) tests/lockstep_tb.sv scripts/run_lockstep.py \
    scripts/unit_gate_late.py
	python3 scripts/unit_gate_late.py $(BROKEN_SOURCE) --instance $(LATE_GATE) --out $(BROKEN_TOP)
	CHECK_SIMULATE='$(CHECK_RTL_SIMULATE)' \
	    python3 scripts/run_lockstep.py --broken --reference $< --rtl $(patsubst $(BROKEN_SOURCE),$(BROKEN_TOP),$(RTL_FILES)) \
	    --build $(LOCKSTEP_DIR)/unit_gate_late

# the sign-off's fault patches, written again from the RTL as it stands
fault_patches:
	mkdir -p tests/faults
	python3 scripts/unit_gate_late.py rtl/$(DESIGN).sv --instance $(LATE_GATE) --patch tests/faults/unit_gate_late.patch.new
	@if cmp -s tests/faults/unit_gate_late.patch.new tests/faults/unit_gate_late.patch; then \
	    rm tests/faults/unit_gate_late.patch.new; \
	else \
	    mv tests/faults/unit_gate_late.patch.new tests/faults/unit_gate_late.patch; \
	fi

.DEFAULT_GOAL := $(lockstep_default_goal)
