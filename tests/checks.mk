# reset and scan checks
# Included by the top Makefile after tools/checks_tools.mk, which names the simulator.
CHECKS_DIR = build/checks
SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD_DIR)/finish.v) $(BUILD_DIR)/place.v)
SCAN_FAULT ?= swap
RESET_NETLIST ?= $(SCAN_NETLIST)
RESET_FAULT ?= gate

# these targets leave the default goal to the including Makefile
checks_default_goal := $(.DEFAULT_GOAL)

.PHONY: checks reset_xcheck reset_xcheck_broken reset_xcheck_netlist reset_xcheck_netlist_broken
.PHONY: scan_shift scan_shift_broken

checks: reset_xcheck reset_xcheck_netlist scan_shift

# four-state reset of the RTL
reset_xcheck: $(RTL_FILES) tests/reset_xcheck_tb.sv
	CHECK_SIMULATE='$(CHECK_RTL_SIMULATE)' RTL_FILES='$(RTL_FILES)' \
	    scripts/run_reset_xcheck.sh --build $(CHECKS_DIR)/reset_xcheck

# must fail: the result slots lose the reset of their valid bits
reset_xcheck_broken: $(RTL_FILES) tests/reset_xcheck_tb.sv
	CHECK_SIMULATE='$(CHECK_RTL_SIMULATE)' RTL_FILES='$(RTL_FILES)' \
	    scripts/run_reset_xcheck.sh --broken --build $(CHECKS_DIR)/reset_xcheck_broken

# four-state reset of the layout netlist, with its clock gates
reset_xcheck_netlist: tests/reset_xcheck_tb.sv
	CHECK_SIMULATE='$(CHECK_GATE_SIMULATE)' \
	    scripts/run_reset_xcheck.sh --netlist $(RESET_NETLIST) --build $(CHECKS_DIR)/reset_xcheck_netlist

# must fail: the enable of a clock gate tied to x (gate), or the reset pin of a flop behind it left open (reset)
reset_xcheck_netlist_broken: tests/reset_xcheck_tb.sv
	CHECK_SIMULATE='$(CHECK_GATE_SIMULATE)' \
	    scripts/run_reset_xcheck.sh --netlist $(RESET_NETLIST) --fault $(RESET_FAULT) \
	    --build $(CHECKS_DIR)/reset_xcheck_netlist_$(RESET_FAULT)

# scan shift through every chain of the layout netlist
scan_shift: tests/scan_shift_tb.sv
	CHECK_SIMULATE='$(CHECK_GATE_SIMULATE)' \
	    python3 scripts/run_scan_shift.py --netlist $(SCAN_NETLIST) --build $(CHECKS_DIR)/scan_shift

# must fail: scan_in[0] and scan_in[1] swapped (swap), a scan data input of chain 3 left open (open), or the
# test enable of a clock gate in front of flops of chain 3 tied low (gate)
scan_shift_broken: tests/scan_shift_tb.sv
	CHECK_SIMULATE='$(CHECK_GATE_SIMULATE)' \
	    python3 scripts/run_scan_shift.py --netlist $(SCAN_NETLIST) --fault $(SCAN_FAULT) \
	    --build $(CHECKS_DIR)/scan_shift_$(SCAN_FAULT)

.DEFAULT_GOAL := $(checks_default_goal)
