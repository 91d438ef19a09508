# release 1.1 against release 1.0
# Included by eco/eco.mk, after the rules of the patched copy, and after tools/checks_tools.mk, which names the
# simulator.
ECO_LOCKSTEP_DIR ?= build/eco_bench
ECO_LOCKSTEP_FAULT ?= lock

# these targets leave the default goal to the including Makefile
eco_checks_default_goal := $(.DEFAULT_GOAL)

.PHONY: eco_lockstep eco_lockstep_broken

# the twelve runs of release 1.0 with its own bench, release 1.0 and the patched RTL side by side, every
# output compared in every cycle of both clocks
eco_lockstep: $(ECO_DIR)/sources.sum tests/eco_lockstep_tb.sv scripts/run_eco_lockstep.py
	CHECK_SIMULATE='$(CHECK_RTL_SIMULATE)' \
	    python3 scripts/run_eco_lockstep.py --build $(ECO_LOCKSTEP_DIR)/lockstep

# must fail: LOCK reset to 001 in the patched copy (lock), or apb_prdata compared in reads of ID (id); the
# target passes only when every run reports the mismatch that the fault makes
eco_lockstep_broken: $(ECO_DIR)/sources.sum tests/eco_lockstep_tb.sv scripts/run_eco_lockstep.py
	CHECK_SIMULATE='$(CHECK_RTL_SIMULATE)' \
	    python3 scripts/run_eco_lockstep.py --fault $(ECO_LOCKSTEP_FAULT) \
	    --build $(ECO_LOCKSTEP_DIR)/lockstep_$(ECO_LOCKSTEP_FAULT)

.DEFAULT_GOAL := $(eco_checks_default_goal)
