TOP := carnedd_rec
BUILD := build
PYTHON ?= python3
JOBS ?= 8
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODEL_FILES := $(wildcard models/*.v)
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ICG_MODEL := $(BUILD)/sim/seq_lvt.v
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: all ci model-test cases cases-check sim xcheck xcheck-bad bench function formal early check-floorplan signoff \
	check-read-only clean

# Only the flow targets build the layout: synth to gds, handoff, signoff,
# early and the place step of ci. Checks, views and pictures read the build
# as it is and fail, naming the file or the stage, where it is missing or
# its key no longer matches the committed scripts. make -n starts no tool.
all: place

include flow/flow.mk
include flow/scan_sim.mk
include flow/targets.mk
include flow/handoff.mk
include flow/margins.mk
include flow/ndr.mk
include flow/offsets.mk
include eco/eco1.mk
include eco/eco2.mk
include eco/eco3.mk
include eco/eco4.mk
include tests/mutants/mutants.mk

# model
model-test:
	$(PYTHON) -m unittest discover -s model -t . -p 'test_*.py'

cases:
	$(PYTHON) -m model.gen_cases --out tests/cases

# The committed cases must be what the generator writes now.
cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) -m model.gen_cases --out $(BUILD)/cases
	diff -r -x README.rst tests/cases $(BUILD)/cases

# bench
# The kit ships Verilog for its RVT cells only; the LVT names get a run-time copy.
$(ICG_MODEL): $(KIT_SEQ_MODEL)
	mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

sim: $(ICG_MODEL)
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -Wno-fatal -j $(JOBS) --Mdir $(BUILD)/sim/obj \
		--top-module $(TOP)_tb tb/$(TOP)_tb.sv $(RTL_FILES) $(MODEL_FILES) $(ICG_MODEL) \
		> $(BUILD)/sim/build.log 2>&1
	for run in $$($(PYTHON) -c 'import json; print(" ".join(a.replace(" ", "%") for a in json.load(open("design.json"))["bench"]["plusargs"]))'); do \
		args=$$(echo $$run | tr '%' ' '); \
		echo "== $$args"; \
		$(BUILD)/sim/obj/V$(TOP)_tb $$args +period_ns=1.0 | grep -E "BENCH|FIGURE"; \
	done

# A patched copy's RTL is written by the copy's own rule, so under make -n
# it may not exist yet. A missing file still stops iverilog.
$(filter-out $(wildcard $(RTL_FILES)),$(RTL_FILES)):

# four-state simulation in Icarus: no control output unknown after reset
$(BUILD)/xcheck/xcheck.vvp: tb/$(TOP)_xcheck.v $(RTL_FILES) $(MODEL_FILES) $(ICG_MODEL)
	mkdir -p $(dir $@)
	iverilog -g2012 -o $@ -s $(TOP)_xcheck $^ > $(BUILD)/xcheck/build.log 2>&1

xcheck: $(BUILD)/xcheck/xcheck.vvp
	vvp -n $< | tee $(BUILD)/xcheck/run.log
	grep -q '^XCHECK PASS' $(BUILD)/xcheck/run.log
	! grep -q '^XCHECK FAIL' $(BUILD)/xcheck/run.log

# The same check on a bad start: the AXI reset is never asserted, so it must fail.
xcheck-bad: $(BUILD)/xcheck/xcheck.vvp
	vvp -n $< +skip_axil_reset > $(BUILD)/xcheck/bad.log
	grep -q '^XCHECK FAIL' $(BUILD)/xcheck/bad.log
	@echo "xcheck rejected the unreset start as expected"

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD)/signoff-function

# mutant proofs in SBY, each a miter of the original and the mutated logic
# FORMAL_TASK=bad runs each proof with a deliberately wrong property, and must fail.
FORMAL_PROOFS := window_allowed decoder_abort decoder_idle_abort generate_position check_unit_slots decoder_slots
FORMAL_TASK ?= proof
FORMAL_BUILD ?= $(BUILD)/formal

formal:
	mkdir -p $(FORMAL_BUILD)
	@status=0; \
	for proof in $(FORMAL_PROOFS); do \
		if (cd formal && sby -f $$proof.sby $(FORMAL_TASK) -d $(abspath $(FORMAL_BUILD))/$$proof-$(FORMAL_TASK)) > $(FORMAL_BUILD)/$$proof-$(FORMAL_TASK).log 2>&1; then \
			echo "FORMAL PASS $$proof"; \
		else \
			echo "FORMAL FAIL $$proof: $$(grep -o 'DONE (.*' $(FORMAL_BUILD)/$$proof-$(FORMAL_TASK).log | tail -1)"; \
			status=1; \
		fi; \
	done; \
	exit $$status

early: $(FLOW_BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.odb --out $(BUILD)/signoff-early

# whole sign-off
# ECO 4's layout is rebuilt to GDS with its hand-off views, signoff runs on
# it, and the project's own checks after it, each even when an earlier one
# failed. Only SIGNOFF PASS counts as passed, since SIGNOFF OPEN still has
# misses on the pending list. signoff compares the views in views/eco4 with
# the ones just built. The base's and ECO 1 to ECO 3's layouts are not
# remade here. The lines that call $(MAKE) run even under make -n, so they
# hold only the sub-makes, which inherit -n.
SIGNOFF_ECO4_OUT := $(BUILD)/signoff/$(TOP)_eco4

signoff:
	$(MAKE) --no-print-directory eco4-gds
	$(MAKE) --no-print-directory eco4-handoff
	-@signoff run $(ECO4_CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_ECO4_OUT) > $(BUILD)/signoff-eco4.log 2>&1
	@tail -1 $(BUILD)/signoff-eco4.log
	$(MAKE) --no-print-directory eco4-checks
	@grep -q '^SIGNOFF PASS' $(BUILD)/signoff-eco4.log || { echo "signoff did not pass on ECO 4, see $(BUILD)/signoff-eco4.log"; exit 1; }

# checks, views and pictures on a build folder without layout, and make -n
check-read-only:
	sh scripts/check_read_only.sh $(BUILD)/read-only

# the continuous-integration sequence
# It runs on ECO 4's copy and layout. The checks on place.odb come after
# place, which builds it.
ci: eco4-model-test eco4-cases-check check-read-only eco4-xcheck eco4-xcheck-bad eco4-function eco4-place \
	eco4-flow-ci-checks eco4-check-floorplan eco4-early

clean:
	rm -rf $(BUILD)/*
