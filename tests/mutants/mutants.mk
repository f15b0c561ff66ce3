# proofs of mutants that no port sees
# The bresp task reads the register slave of ECO 1, so it runs on the
# patched copy only. A -bad target passes only when every task fails on its
# wrong property.
MUTANT_PROOFS := failed_log word_arrives store_bank layer_count
ECO1_MUTANT_PROOFS := $(MUTANT_PROOFS) bresp
MUTANT_FORMAL := $(BUILD)/mutant-formal
ECO1_MUTANT_FORMAL := $(ECO1_BUILD)/mutant-formal

.PHONY: mutant-formal mutant-formal-bad eco1-mutant-formal eco1-mutant-formal-bad

# $(1) folder of the .sby files, $(2) tasks, $(3) output folder
define mutant_proofs
	mkdir -p $(3)
	@status=0; \
	for proof in $(2); do \
		if (cd $(1) && sby -f $$proof.sby proof -d $(abspath $(3))/$$proof-proof) > $(3)/$$proof-proof.log 2>&1; then \
			echo "FORMAL PASS $$proof"; \
		else \
			echo "FORMAL FAIL $$proof: $$(grep -o 'DONE (.*' $(3)/$$proof-proof.log | tail -1)"; \
			status=1; \
		fi; \
	done; \
	exit $$status
endef

define mutant_proofs_bad
	mkdir -p $(3)
	@status=0; \
	for proof in $(2); do \
		(cd $(1) && sby -f $$proof.sby bad -d $(abspath $(3))/$$proof-bad) > $(3)/$$proof-bad.log 2>&1; \
		if grep -q 'DONE (FAIL' $(3)/$$proof-bad.log; then \
			echo "FORMAL REFUTED $$proof: $$(grep -o 'failed assertion.*' $(3)/$$proof-bad.log | head -1)"; \
		else \
			echo "FORMAL NOT REFUTED $$proof: $$(grep -o 'DONE (.*' $(3)/$$proof-bad.log | tail -1)"; \
			status=1; \
		fi; \
	done; \
	exit $$status
endef

mutant-formal:
	$(call mutant_proofs,tests/mutants,$(MUTANT_PROOFS),$(MUTANT_FORMAL))

mutant-formal-bad:
	$(call mutant_proofs_bad,tests/mutants,$(MUTANT_PROOFS),$(MUTANT_FORMAL))

eco1-mutant-formal: $(ECO1_BUILD)/design.json
	$(call mutant_proofs,$(ECO1_SRC)/tests/mutants,$(ECO1_MUTANT_PROOFS),$(ECO1_MUTANT_FORMAL))

eco1-mutant-formal-bad: $(ECO1_BUILD)/design.json
	$(call mutant_proofs_bad,$(ECO1_SRC)/tests/mutants,$(ECO1_MUTANT_PROOFS),$(ECO1_MUTANT_FORMAL))
