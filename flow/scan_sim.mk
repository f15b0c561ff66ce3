# scan shift simulation of the gate-level netlist

SCAN_NETLIST ?= $(FLOW_BUILD)/final.v
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains_cts.txt
SCAN_DB ?= $(FLOW_BUILD)/place.odb
SCAN_BUILD := $(abspath $(BUILD))/scan-sim
SCAN_SHIFT := $(PYTHON) scripts/scan_shift.py

.PHONY: scan-sim scan-sim-bad scan-sim-netlist

scan-sim:
	@$(call flow_reads,$(SCAN_NETLIST) $(SCAN_CHAINS))
	@mkdir -p $(SCAN_BUILD)
	$(SCAN_SHIFT) run --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--build $(SCAN_BUILD)/$(basename $(notdir $(SCAN_NETLIST)))

# The same check on a copy in which chain 3 takes its scan input from chain 5
# halfway along and one SRAM is enabled by scan_en. It passes only when the
# run completes, chain 3 and the SRAM enables fail, and chain 5 passes.
scan-sim-bad:
	@$(call flow_reads,$(SCAN_NETLIST) $(SCAN_CHAINS))
	@mkdir -p $(SCAN_BUILD)
	$(SCAN_SHIFT) break --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_BUILD)/bad.v
	@status=0; \
	$(SCAN_SHIFT) run --netlist $(SCAN_BUILD)/bad.v --chains $(SCAN_CHAINS) --build $(SCAN_BUILD)/bad \
		> $(SCAN_BUILD)/bad.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|ERROR|SCAN)' $(SCAN_BUILD)/bad.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL chain 3 ' $(SCAN_BUILD)/bad.log \
		&& grep -q '^PASS chain 5 ' $(SCAN_BUILD)/bad.log \
		&& grep -q '^FAIL sram enables: .* ce_in not low [1-9]' $(SCAN_BUILD)/bad.log; then \
		echo "scan-sim rejected the broken netlist as expected"; \
	else \
		echo "scan-sim did NOT reject the broken netlist"; exit 1; \
	fi

# a netlist from any stage's database, for runs before the final netlist exists
scan-sim-netlist:
	@$(call flow_reads,$(SCAN_DB))
	@mkdir -p $(SCAN_BUILD)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST_OUT=$(SCAN_BUILD)/$(basename $(notdir $(SCAN_DB))).v \
		$(FLOW_OPENROAD) -no_init -exit -threads 1 scripts/scan_shift_netlist.tcl \
		> $(SCAN_BUILD)/$(basename $(notdir $(SCAN_DB)))_netlist.log 2>&1 || \
		{ echo "netlist export failed, see $(SCAN_BUILD)/$(basename $(notdir $(SCAN_DB)))_netlist.log"; exit 1; }
	@echo "wrote $(SCAN_BUILD)/$(basename $(notdir $(SCAN_DB))).v"
