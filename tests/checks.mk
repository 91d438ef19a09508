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
.PHONY: scan_shift scan_shift_broken held_words held_words_broken
.PHONY: clock_gate_check clock_gate_check_broken gate_xcheck gate_xcheck_broken floorplan_check_broken
.PHONY: bench_faults

checks: reset_xcheck reset_xcheck_netlist scan_shift gate_xcheck held_words

# held words of both crossings, watched through every run of the bench
held_words: $(RTL_FILES) tests/held_words_tb.sv scripts/run_held_words.py
	CHECK_SIMULATE='$(CHECK_RTL_SIMULATE)' \
	    python3 scripts/run_held_words.py --rtl $(RTL_FILES) --build $(CHECKS_DIR)/held_words

# must fail: both words loaded throughout their own side's reset (HELD_WORDS_FAULT, on a copy of the RTL)
HELD_WORDS_FAULT = tests/faults/held_words_reload.patch
HELD_WORDS_FAULT_SRC = $(CHECKS_DIR)/held_words_reload_src

held_words_broken: $(RTL_FILES) $(HELD_WORDS_FAULT) tests/held_words_tb.sv scripts/run_held_words.py
	rm -rf $(HELD_WORDS_FAULT_SRC)
	mkdir -p $(HELD_WORDS_FAULT_SRC)
	cp --parents $(RTL_FILES) $(HELD_WORDS_FAULT_SRC)/
	patch -p1 -s -N --fuzz=0 -d $(HELD_WORDS_FAULT_SRC) < $(HELD_WORDS_FAULT)
	CHECK_SIMULATE='$(CHECK_RTL_SIMULATE)' \
	    python3 scripts/run_held_words.py --broken --rtl $(RTL_FILES:%=$(HELD_WORDS_FAULT_SRC)/%) \
	    --build $(CHECKS_DIR)/held_words_reload

# faults that the bench must catch: each patch is applied to a copy of the RTL, and the run named beside it
# must pass on the RTL and fail on the copy with the error line named beside it
bench_faults: $(RTL_FILES) tests/faults/windows_top_bit.patch tb/epinal_abd_tb.sv scripts/run_bench_fault.py
	CHECK_SIMULATE='$(CHECK_BENCH_SIMULATE)' \
	    python3 scripts/run_bench_fault.py --patch tests/faults/windows_top_bit.patch --test window_count \
	    --expect 'register 014 reads 00000000, expected 00008000' --build $(CHECKS_DIR)/bench_fault_windows_top_bit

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

# must fail: scan_in[0] and scan_in[1] swapped (swap), a scan data input of chain 3 left open (open), the
# test enable of a clock gate in front of flops of chain 3 tied low (gate), the middle flop of chain 3 cut out
# of it (unchained), or the clock pin of a spare flop moved from its tie cell onto a clock net (clocked_spare)
scan_shift_broken: tests/scan_shift_tb.sv
	CHECK_SIMULATE='$(CHECK_GATE_SIMULATE)' \
	    python3 scripts/run_scan_shift.py --netlist $(SCAN_NETLIST) --fault $(SCAN_FAULT) \
	    --build $(CHECKS_DIR)/scan_shift_$(SCAN_FAULT)

# clock gates of the layout: every test enable on scan_en, every enable read from the gate's own clock
CLOCK_GATE_DEF ?= $(BUILD_DIR)/finish.def
CLOCK_GATE_FAULT ?= tie

clock_gate_check:
	CHECK_DEF=$(CLOCK_GATE_DEF) openroad -no_splash -exit scripts/check_clock_gates.tcl

# must fail on a broken copy: the test enable of one gate on a tie cell (tie) or on test_mode (net), or its
# enable read from a pclk flop (crossing); the target passes only when the check fails on that finding
clock_gate_check_broken:
	mkdir -p $(CHECKS_DIR)/clock_gate_$(CLOCK_GATE_FAULT)
	CHECK_DEF=$(CLOCK_GATE_DEF) CLOCK_GATE_FAULT=$(CLOCK_GATE_FAULT) \
	CLOCK_GATE_BROKEN_DEF=$(CHECKS_DIR)/clock_gate_$(CLOCK_GATE_FAULT)/broken.def \
	    openroad -no_splash -exit scripts/check_clock_gates.tcl

# must fail on a broken copy: a scan flop cut out of its chain (unchained), or a spare flop's clock pin moved
# from its tie cell onto a clock net (clocked_spare); the target passes only when the floorplan check fails on
# that finding
FLOORPLAN_DEF ?= $(firstword $(wildcard $(BUILD_DIR)/finish.def) $(BUILD_DIR)/place.def)
FLOORPLAN_FAULT ?= unchained

floorplan_check_broken:
	mkdir -p $(CHECKS_DIR)/floorplan_$(FLOORPLAN_FAULT)
	CHECK_DEF=$(FLOORPLAN_DEF) FLOORPLAN_FAULT=$(FLOORPLAN_FAULT) \
	FLOORPLAN_BROKEN_DEF=$(CHECKS_DIR)/floorplan_$(FLOORPLAN_FAULT)/broken.def \
	    openroad -no_splash -exit scripts/check_floorplan.tcl

# clock gates of the layout netlist in four states, under the design's own bench
GATE_NETLIST ?= $(SCAN_NETLIST)
GATE_TEST ?= workload
GATE_DESIGN ?= design.json

gate_xcheck: tests/gate_xcheck_tb.sv tests/gate_xcheck_dut.sv
	CHECK_SIMULATE='$(CHECK_GATE_SIMULATE)' \
	    python3 scripts/run_gate_xcheck.py --netlist $(GATE_NETLIST) --test $(GATE_TEST) --design $(GATE_DESIGN) \
	    --build $(CHECKS_DIR)/gate_xcheck

# must fail: the enable of one clock gate tied to x; the target passes only when the check reports that pin
gate_xcheck_broken: tests/gate_xcheck_tb.sv tests/gate_xcheck_dut.sv
	CHECK_SIMULATE='$(CHECK_GATE_SIMULATE)' \
	    python3 scripts/run_gate_xcheck.py --netlist $(GATE_NETLIST) --test $(GATE_TEST) --design $(GATE_DESIGN) --fault gate \
	    --build $(CHECKS_DIR)/gate_xcheck_gate

.DEFAULT_GOAL := $(checks_default_goal)
