# ECO 4 (release 1.6): frame pairing after a one-beat frame of a dropped
# pair, and FRAME_CYCLES of the first key frame. ECO 1's patch, ECO 3's and
# then eco/eco4.patch are applied to a copy of the design under
# $(ECO4_BUILD)/src. Its layout is a new run of the whole flow on that copy,
# in $(ECO4_BUILD)/flow.

ECO4_BUILD := $(abspath $(BUILD))/eco4
ECO4_SRC := $(ECO4_BUILD)/src
ECO4_PATCHES := $(ECO1_PATCH) eco/eco3.patch eco/eco4.patch
ECO4_CONFIG := signoff/$(TOP)_eco4.toml

.PHONY: eco4-src eco4-bench eco4-function

# patched copy
$(ECO4_BUILD)/design.json: $(ECO4_PATCHES) eco/design_paths.py $(ECO1_TREE_FILES)
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)
	cp -r $(ECO1_TREE) $(ECO4_SRC)
	find $(ECO4_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO4_PATCHES); do \
		patch -s -d $(ECO4_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) eco/design_paths.py $(ECO4_SRC)/design.json $(BUILD)/eco4/src > $@.new
	mv $@.new $@

eco4-src: $(ECO4_BUILD)/design.json

eco4-bench: $(ECO4_BUILD)/design.json
	signoff run $(ECO4_CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff-eco4-bench

eco4-function: $(ECO4_BUILD)/design.json
	signoff run $(ECO4_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD)/signoff-eco4-function

# layout
# The whole flow, the hand-off and the own checks run as for the base, with
# the build folder $(BUILD)/eco4 and the patched copy's RTL. The patches
# change no file of the RTL list, so the copy's list is the root's.
ECO4_RTL_FILES := $(addprefix $(BUILD)/eco4/src/,$(RTL_FILES))
ECO4_MAKE = $(MAKE) --no-print-directory BUILD=$(BUILD)/eco4 SIGNOFF_CONFIG=$(ECO4_CONFIG) RTL_FILES="$(ECO4_RTL_FILES)"
ECO4_FLOW_TARGETS := synth floorplan place cts global-route route eco final gds handoff early
ECO4_READ_TARGETS := checksums flow-ci-checks check-floorplan flow-ci-bad-inputs scan-sim scan-sim-bad \
	check-targets check-targets-bad check-unit-loop check-unit-loop-bad hold-buffers hold-buffers-bad chain-ends \
	hold-margins clock-report xcheck xcheck-bad pictures

.PHONY: $(addprefix eco4-,$(ECO4_FLOW_TARGETS) $(ECO4_READ_TARGETS))

# The flow targets remake the copy when a patch changes. The checks make it
# only when it is missing and otherwise read it as it is, so that a fault
# planted in it stays there.
ECO4_COPY_MISSING = $(if $(wildcard $(ECO4_BUILD)/design.json),,$(ECO4_BUILD)/design.json)
ECO3_COPY_MISSING = $(if $(wildcard $(ECO3_BUILD)/design.json),,$(ECO3_BUILD)/design.json)

define eco4_flow_rule
eco4-$(1): $(ECO4_BUILD)/design.json
	+$(ECO4_MAKE) $(1)
endef

define eco4_read_rule
eco4-$(1): $(ECO4_COPY_MISSING)
	+$(ECO4_MAKE) $(1)
endef

$(foreach target,$(ECO4_FLOW_TARGETS),$(eval $(call eco4_flow_rule,$(target))))
$(foreach target,$(ECO4_READ_TARGETS),$(eval $(call eco4_read_rule,$(target))))

# model and cases of the patched copy
eco4-model-test: $(ECO4_COPY_MISSING)
	cd $(ECO4_SRC) && $(PYTHON) -m unittest discover -s model -t . -p 'test_*.py'

eco4-cases-check: $(ECO4_COPY_MISSING)
	rm -rf $(ECO4_BUILD)/cases
	cd $(ECO4_SRC) && $(PYTHON) -m model.gen_cases --out $(ECO4_BUILD)/cases
	diff -r -x README.rst $(ECO4_SRC)/tests/cases $(ECO4_BUILD)/cases

# proofs on the patched copy
# The base's and ECO 1's proofs and the mutant proofs run on the copy, as
# for ECO 3.
ECO4_FORMAL := $(ECO4_BUILD)/formal
ECO4_MUTANT_FORMAL := $(ECO4_BUILD)/mutant-formal

.PHONY: eco4-formal eco4-formal-bad eco4-mutant-formal eco4-mutant-formal-bad eco4-checks eco4-views eco4-picture \
	eco4-model-test eco4-cases-check

eco4-formal: $(ECO4_COPY_MISSING)
	mkdir -p $(ECO4_FORMAL)
	@status=0; \
	for proof in $(ECO1_PROOFS); do \
		if (cd $(ECO4_SRC)/formal && sby -f $$proof.sby proof -d $(ECO4_FORMAL)/$$proof-proof) > $(ECO4_FORMAL)/$$proof-proof.log 2>&1; then \
			echo "FORMAL PASS $$proof"; \
		else \
			echo "FORMAL FAIL $$proof: $$(grep -o 'DONE (.*' $(ECO4_FORMAL)/$$proof-proof.log | tail -1)"; \
			status=1; \
		fi; \
	done; \
	exit $$status

eco4-formal-bad: $(ECO4_COPY_MISSING)
	mkdir -p $(ECO4_FORMAL)
	@status=0; \
	for proof in $(ECO1_PROOFS); do \
		(cd $(ECO4_SRC)/formal && sby -f $$proof.sby bad -d $(ECO4_FORMAL)/$$proof-bad) > $(ECO4_FORMAL)/$$proof-bad.log 2>&1; \
		if grep -q 'DONE (FAIL' $(ECO4_FORMAL)/$$proof-bad.log; then \
			echo "FORMAL REFUTED $$proof: $$(grep -o 'failed assertion.*' $(ECO4_FORMAL)/$$proof-bad.log | head -1)"; \
		else \
			echo "FORMAL NOT REFUTED $$proof: $$(grep -o 'DONE (.*' $(ECO4_FORMAL)/$$proof-bad.log | tail -1)"; \
			status=1; \
		fi; \
	done; \
	exit $$status

eco4-mutant-formal: $(ECO4_COPY_MISSING)
	$(call mutant_proofs,$(ECO4_SRC)/tests/mutants,$(ECO1_MUTANT_PROOFS),$(ECO4_MUTANT_FORMAL))

eco4-mutant-formal-bad: $(ECO4_COPY_MISSING)
	$(call mutant_proofs_bad,$(ECO4_SRC)/tests/mutants,$(ECO1_MUTANT_PROOFS),$(ECO4_MUTANT_FORMAL))

# own checks on the layout
ECO4_CHECKS := xcheck scan-sim check-floorplan check-targets check-unit-loop chain-ends hold-buffers

eco4-checks:
	@status=0; \
	for check in $(ECO4_CHECKS) formal mutant-formal; do \
		$(MAKE) --no-print-directory eco4-$$check || { echo "$$check failed on ECO 4"; status=1; }; \
	done; \
	exit $$status

eco4-views: $(ECO4_COPY_MISSING)
	+$(ECO4_MAKE) views VIEWS_DIR=$(CURDIR)/views/eco4

eco4-picture:
	+$(ECO4_MAKE) pictures PICTURES_DIR=$(CURDIR)/runs/pictures/eco4

# frame pairing check
# A bounded check of the pairing rules on the ingest units and frame
# control of the copy, with every other input free. Its bad task runs the
# same check on ECO 3's copy, from before the mend, and must fail.
ECO4_PAIRING := $(ECO4_BUILD)/pairing

.PHONY: eco4-pairing eco4-pairing-bad

# The reach task must reach every cover, so that the check is seen to
# come to frame starts while enable is 0 and to the decode of slice 3.
eco4-pairing: $(ECO4_COPY_MISSING)
	mkdir -p $(ECO4_PAIRING)
	@status=0; \
	for task in proof reach; do \
		if ! (cd formal && sby -f frame_pairing.sby $$task -d $(ECO4_PAIRING)/frame_pairing-$$task) > $(ECO4_PAIRING)/frame_pairing-$$task.log 2>&1; then \
			echo "FORMAL FAIL frame_pairing $$task: $$(grep -o 'DONE (.*' $(ECO4_PAIRING)/frame_pairing-$$task.log | tail -1) $$(grep -o 'failed assertion.*\|unreached cover.*' $(ECO4_PAIRING)/frame_pairing-$$task.log | head -1)"; \
			status=1; \
		fi; \
	done; \
	if [ $$status = 0 ]; then echo "FORMAL PASS frame_pairing"; fi; \
	exit $$status

eco4-pairing-bad: $(ECO3_COPY_MISSING)
	mkdir -p $(ECO4_PAIRING)
	@(cd formal && sby -f frame_pairing.sby bad -d $(ECO4_PAIRING)/frame_pairing-bad) > $(ECO4_PAIRING)/frame_pairing-bad.log 2>&1; \
	if grep -q 'DONE (FAIL' $(ECO4_PAIRING)/frame_pairing-bad.log && grep -q 'failed assertion' $(ECO4_PAIRING)/frame_pairing-bad.log; then \
		echo "FORMAL REFUTED frame_pairing: $$(grep -o 'failed assertion.*' $(ECO4_PAIRING)/frame_pairing-bad.log | head -1)"; \
	else \
		echo "FORMAL NOT REFUTED frame_pairing: $$(grep -o 'DONE (.*' $(ECO4_PAIRING)/frame_pairing-bad.log | tail -1)"; \
		exit 1; \
	fi
