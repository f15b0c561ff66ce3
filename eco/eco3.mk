# ECO 3 (release 1.5): SLICE writes out of range refused, STATUS bit 3 and
# ID version 3. ECO 1's patch and then eco/eco3.patch are applied to a copy
# of the design under $(ECO3_BUILD)/src, so that the copy does not depend on
# ECO 1's build folder.

ECO3_BUILD := $(abspath $(BUILD))/eco3
ECO3_SRC := $(ECO3_BUILD)/src
ECO3_PATCHES := $(ECO1_PATCH) eco/eco3.patch
ECO3_CONFIG := signoff/$(TOP)_eco3.toml

.PHONY: eco3-src eco3-synth eco3-bench eco3-function eco3-formal eco3-formal-bad eco3-mutant-formal \
	eco3-mutant-formal-bad

# patched copy
$(ECO3_BUILD)/design.json: $(ECO3_PATCHES) eco/design_paths.py $(ECO1_TREE_FILES)
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r $(ECO1_TREE) $(ECO3_SRC)
	find $(ECO3_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO3_PATCHES); do \
		patch -s -d $(ECO3_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) eco/design_paths.py $(ECO3_SRC)/design.json $(BUILD)/eco3/src > $@.new
	mv $@.new $@

eco3-src: $(ECO3_BUILD)/design.json

# the patched RTL, synthesised by the base's synthesis settings
ECO3_RTL_LIST = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO3_SRC)/design.json"))["files"]))' 2>/dev/null)
ECO3_RTL = $(addprefix $(ECO3_SRC)/,$(ECO3_RTL_LIST))

$(ECO3_BUILD)/stamps/synth.sum: $(ECO3_BUILD)/design.json FORCE
	@mkdir -p $(@D)
	@{ echo '$(TOP) $(FLOW_DONT_USE)'; cd $(ECO3_SRC) && sha256sum $(ECO3_RTL_LIST); \
		cd $(CURDIR) && sha256sum flow/config.mk constraints/carnedd_rec_func.sdc; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO3_BUILD)/synth.v: $(ECO3_BUILD)/stamps/synth.sum
	rm -rf $(ECO3_BUILD)/orfs
	@mkdir -p $(ECO3_BUILD)/logs
	$(FLOW_ORFS_MAKE) \
		DESIGN_CONFIG=$(abspath flow/config.mk) \
		WORK_HOME=$(ECO3_BUILD)/orfs \
		VERILOG_FILES="$(ECO3_RTL)" \
		DONT_USE_CELLS="$(FLOW_DONT_USE)" \
		NUM_CORES=$(NUM_CORES) \
		synth > $(ECO3_BUILD)/logs/synth.log 2>&1 || \
		{ echo "synthesis of the patched RTL failed, see $(ECO3_BUILD)/logs/synth.log"; exit 1; }
	cp $(ECO3_BUILD)/orfs/results/asap7/$(TOP)/base/1_2_yosys.v $@

eco3-synth: $(ECO3_BUILD)/synth.v

eco3-bench: $(ECO3_BUILD)/design.json
	signoff run $(ECO3_CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff-eco3-bench

eco3-function: $(ECO3_BUILD)/design.json
	signoff run $(ECO3_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD)/signoff-eco3-function

# proofs on the patched copy
# ECO 1's proofs and the mutant proofs run again on the ECO 3 copy, since
# the register slave that several of them read has changed.
ECO3_FORMAL := $(ECO3_BUILD)/formal
ECO3_MUTANT_FORMAL := $(ECO3_BUILD)/mutant-formal

eco3-formal: $(ECO3_BUILD)/design.json
	mkdir -p $(ECO3_FORMAL)
	@status=0; \
	for proof in $(ECO1_PROOFS); do \
		if (cd $(ECO3_SRC)/formal && sby -f $$proof.sby proof -d $(ECO3_FORMAL)/$$proof-proof) > $(ECO3_FORMAL)/$$proof-proof.log 2>&1; then \
			echo "FORMAL PASS $$proof"; \
		else \
			echo "FORMAL FAIL $$proof: $$(grep -o 'DONE (.*' $(ECO3_FORMAL)/$$proof-proof.log | tail -1)"; \
			status=1; \
		fi; \
	done; \
	exit $$status

eco3-formal-bad: $(ECO3_BUILD)/design.json
	mkdir -p $(ECO3_FORMAL)
	@status=0; \
	for proof in $(ECO1_PROOFS); do \
		(cd $(ECO3_SRC)/formal && sby -f $$proof.sby bad -d $(ECO3_FORMAL)/$$proof-bad) > $(ECO3_FORMAL)/$$proof-bad.log 2>&1; \
		if grep -q 'DONE (FAIL' $(ECO3_FORMAL)/$$proof-bad.log; then \
			echo "FORMAL REFUTED $$proof: $$(grep -o 'failed assertion.*' $(ECO3_FORMAL)/$$proof-bad.log | head -1)"; \
		else \
			echo "FORMAL NOT REFUTED $$proof: $$(grep -o 'DONE (.*' $(ECO3_FORMAL)/$$proof-bad.log | tail -1)"; \
			status=1; \
		fi; \
	done; \
	exit $$status

eco3-mutant-formal: $(ECO3_BUILD)/design.json
	$(call mutant_proofs,$(ECO3_SRC)/tests/mutants,$(ECO1_MUTANT_PROOFS),$(ECO3_MUTANT_FORMAL))

eco3-mutant-formal-bad: $(ECO3_BUILD)/design.json
	$(call mutant_proofs_bad,$(ECO3_SRC)/tests/mutants,$(ECO1_MUTANT_PROOFS),$(ECO3_MUTANT_FORMAL))
