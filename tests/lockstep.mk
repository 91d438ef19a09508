# the RTL against release 1.1
# Included by the top Makefile after tools/checks_tools.mk, which names the simulator.
REFERENCE_COMMIT = b5dee27
REFERENCE_PATCH = eco/rtl.patch
REFERENCE_DIR = build/release_1_1
LOCKSTEP_DIR = build/lockstep

# these targets leave the default goal to the including Makefile
lockstep_default_goal := $(.DEFAULT_GOAL)

.PHONY: lockstep lockstep_broken reference_rtl fault_patches

# Release 1.1's RTL is the RTL of the reference commit with that commit's ECO patch applied. It is taken
# from the history, which a shallow clone lacks.
$(REFERENCE_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@echo '$(REFERENCE_COMMIT) $(REFERENCE_PATCH)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REFERENCE_DIR)/files.txt: $(REFERENCE_DIR)/commit
	@git cat-file -e '$(REFERENCE_COMMIT)^{commit}' 2>/dev/null || { \
	    echo "commit $(REFERENCE_COMMIT), the source of release 1.1's RTL, is not in this clone; fetch the full history"; \
	    exit 1; }
	rm -rf $(REFERENCE_DIR)/rtl
	git show '$(REFERENCE_COMMIT):design.json' \
	    | python3 -c 'import json, sys; print(*json.load(sys.stdin)["files"], sep="\n")' > $@.sources
	while read -r file; do \
	    mkdir -p $(REFERENCE_DIR)/$$(dirname $$file) && git show '$(REFERENCE_COMMIT):'$$file > $(REFERENCE_DIR)/$$file || exit 1; \
	done < $@.sources
	git show '$(REFERENCE_COMMIT):$(REFERENCE_PATCH)' | patch -p1 -s -N -d $(REFERENCE_DIR)
	sed 's|^|$(REFERENCE_DIR)/|' $@.sources > $@
	rm $@.sources

reference_rtl: $(REFERENCE_DIR)/files.txt

# the twelve runs of the bench, release 1.1 and the RTL side by side, every output compared in every cycle of
# both clocks
lockstep: $(REFERENCE_DIR)/files.txt $(RTL_FILES) tests/lockstep_tb.sv scripts/run_lockstep.py
	CHECK_SIMULATE='$(CHECK_RTL_SIMULATE)' \
	    python3 scripts/run_lockstep.py --reference $< --rtl $(RTL_FILES) --build $(LOCKSTEP_DIR)/release_1_1

# must fail: one unit clock gate (LATE_GATE) opening one cycle late in a copy of the top; the target passes only
# when at least one run reports a mismatch at a port
LATE_GATE ?= u_gate_capture
BROKEN_SOURCE = $(filter %/$(DESIGN).sv,$(RTL_FILES))
BROKEN_TOP = $(LOCKSTEP_DIR)/unit_gate_late_rtl/$(DESIGN).sv

lockstep_broken: $(REFERENCE_DIR)/files.txt $(RTL_FILES) tests/lockstep_tb.sv scripts/run_lockstep.py \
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
