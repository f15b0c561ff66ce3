# proofs of mutants that no port sees
# The bresp task reads the register slave of ECO 1, so it runs on the
# patched copy only. A -bad target passes only when every task fails on its
# wrong property. The store_bank_order_frame proof and the bench monitor
# below cover the order of posterior reads and stores that the store_bank
# miter assumes, and the proof's bad task reads a mutated frame control.
STORE_BANK_ORDER_PROOFS := store_bank_order_frame
MUTANT_PROOFS := failed_log word_arrives store_bank layer_count $(STORE_BANK_ORDER_PROOFS)
ECO1_MUTANT_PROOFS := $(MUTANT_PROOFS) bresp
MUTANT_FORMAL := $(BUILD)/mutant-formal
ECO1_MUTANT_FORMAL := $(ECO1_BUILD)/mutant-formal

.PHONY: mutant-formal mutant-formal-bad eco1-mutant-formal eco1-mutant-formal-bad store-bank-order store-bank-order-bad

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

store-bank-order: store-bank-order-bench
	$(call mutant_proofs,tests/mutants,$(STORE_BANK_ORDER_PROOFS),$(MUTANT_FORMAL))

store-bank-order-bad: store-bank-order-bench-bad
	$(call mutant_proofs_bad,tests/mutants,$(STORE_BANK_ORDER_PROOFS),$(MUTANT_FORMAL))

eco1-mutant-formal: $(ECO1_BUILD)/design.json
	$(call mutant_proofs,$(ECO1_SRC)/tests/mutants,$(ECO1_MUTANT_PROOFS),$(ECO1_MUTANT_FORMAL))

eco1-mutant-formal-bad: $(ECO1_BUILD)/design.json
	$(call mutant_proofs_bad,$(ECO1_SRC)/tests/mutants,$(ECO1_MUTANT_PROOFS),$(ECO1_MUTANT_FORMAL))

# posterior store order in the bench
# The monitor is bound into the posterior store and prints STORE ORDER FAIL
# on a read of a column that has not been stored since its last read. The
# bad run reads a copy of the sequencer without its start delay, which must
# read a column again before its write-back.
STORE_ORDER_BENCH := $(BUILD)/store-bank-order-bench
STORE_ORDER_BAD_SEQUENCER := $(STORE_ORDER_BENCH)/bad/layer_sequencer.v

.PHONY: store-bank-order-bench store-bank-order-bench-bad

# $(1) RTL files, $(2) output folder
define store_order_build
	mkdir -p $(2)
	verilator --binary --timing -Wno-fatal -j $(JOBS) --Mdir $(2)/obj \
		--top-module $(TOP)_tb tb/$(TOP)_tb.sv $(1) $(MODEL_FILES) $(ICG_MODEL) \
		tests/mutants/store_bank_order_monitor.sv > $(2)/build.log 2>&1
endef

store-bank-order-bench: $(ICG_MODEL)
	$(call store_order_build,$(RTL_FILES),$(STORE_ORDER_BENCH)/base)
	@status=0; \
	for run in $$($(PYTHON) -c 'import json; print(" ".join(a.replace(" ", "%") for a in json.load(open("design.json"))["bench"]["plusargs"]))'); do \
		args=$$(echo $$run | tr '%' ' '); \
		log=$(STORE_ORDER_BENCH)/base/$$(echo $$run | tr -c 'a-z0-9\n' '_').log; \
		$(STORE_ORDER_BENCH)/base/obj/V$(TOP)_tb $$args +period_ns=1.0 > $$log 2>&1; \
		if grep -q '^BENCH PASS' $$log && grep -q '^STORE ORDER PASS' $$log && ! grep -q 'STORE ORDER FAIL' $$log; then \
			echo "STORE ORDER PASS $$args: $$(grep -o '[0-9]* reads' $$log)"; \
		else \
			echo "STORE ORDER FAIL $$args: $$(grep -m1 -E 'STORE ORDER FAIL|BENCH FAIL' $$log)"; \
			status=1; \
		fi; \
	done; \
	exit $$status

store-bank-order-bench-bad: $(ICG_MODEL)
	mkdir -p $(dir $(STORE_ORDER_BAD_SEQUENCER))
	sed 's/gap <= 4.d8 + delay;/gap <= 4'"'"'d8;/' rtl/layer_sequencer.v > $(STORE_ORDER_BAD_SEQUENCER)
	! cmp -s rtl/layer_sequencer.v $(STORE_ORDER_BAD_SEQUENCER)
	$(call store_order_build,$(filter-out rtl/layer_sequencer.v,$(RTL_FILES)) $(STORE_ORDER_BAD_SEQUENCER),$(STORE_ORDER_BENCH)/bad)
	-$(STORE_ORDER_BENCH)/bad/obj/V$(TOP)_tb +test=r1 +period_ns=1.0 > $(STORE_ORDER_BENCH)/bad/r1.log 2>&1
	grep -m1 'STORE ORDER FAIL' $(STORE_ORDER_BENCH)/bad/r1.log
