# release 2.0 against release 2.1
# Included by eco/eco.mk, after tools/checks_tools.mk names the simulator.
ECO_LOCKSTEP_DIR = build/eco_lockstep
ECO_LOCKSTEP_HARNESS = tests/eco_lockstep_tb.sv
ECO_LOCKSTEP_PREFIX = release_2_1_
ECO_FAULT_PATCH = tests/faults/status_field_shift.patch
ECO_FAULT_SRC = $(ECO_LOCKSTEP_DIR)/status_field_shift_src

.PHONY: eco_lockstep eco_lockstep_broken

$(ECO_LOCKSTEP_DIR)/release_2_1.txt: $(ECO_DIR)/sources.sum
	mkdir -p $(@D)
	printf '%s\n' $(ECO_RTL_FILES) > $@

# the twelve runs of the bench with release 2.0 as its dut and release 2.1 beside it, every output compared in
# every cycle of both clocks, apart from the bits of apb_prdata that release 2.1 changes
eco_lockstep: $(ECO_LOCKSTEP_DIR)/release_2_1.txt $(RTL_FILES) $(ECO_LOCKSTEP_HARNESS) scripts/run_lockstep.py
	CHECK_SIMULATE='$(CHECK_RTL_SIMULATE)' \
	    python3 scripts/run_lockstep.py --harness $(ECO_LOCKSTEP_HARNESS) --prefix $(ECO_LOCKSTEP_PREFIX) \
	    --reference $< --rtl $(RTL_FILES) --build $(ECO_LOCKSTEP_DIR)/release_2_1

# must fail: release 2.1 with LOCKED one bit higher in STATUS (ECO_FAULT_PATCH, on a copy of the patched RTL);
# the target passes only when at least one run reports a mismatch at a port
$(ECO_LOCKSTEP_DIR)/status_field_shift.txt: $(ECO_DIR)/sources.sum $(ECO_FAULT_PATCH)
	rm -rf $(ECO_FAULT_SRC)
	mkdir -p $(ECO_FAULT_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_FAULT_SRC)/
	patch -p1 -s -N --fuzz=0 -d $(ECO_FAULT_SRC) < $(ECO_FAULT_PATCH)
	printf '%s\n' $(RTL_FILES:%=$(ECO_FAULT_SRC)/%) > $@

eco_lockstep_broken: $(ECO_LOCKSTEP_DIR)/status_field_shift.txt $(RTL_FILES) $(ECO_LOCKSTEP_HARNESS) \
    scripts/run_lockstep.py
	CHECK_SIMULATE='$(CHECK_RTL_SIMULATE)' \
	    python3 scripts/run_lockstep.py --broken --harness $(ECO_LOCKSTEP_HARNESS) --prefix $(ECO_LOCKSTEP_PREFIX) \
	    --reference $< --rtl $(RTL_FILES) --build $(ECO_LOCKSTEP_DIR)/status_field_shift
