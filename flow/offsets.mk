# Clock offsets of the chain ends at the clock tree stage and, once routed,
# of every port register. Only the databases are read.

.PHONY: chain-ends

CHAIN_ENDS_DIR ?= $(abspath $(BUILD))/chain_ends
CHAIN_END_BOUND ?= $(if $(SCAN_END_BOUND),$(SCAN_END_BOUND),14)

define clock_offsets
	OFFSETS_DB=$(FLOW_BUILD)/$(1) OFFSETS_PARASITICS=$(2) OFFSETS_OUT=$(CHAIN_ENDS_DIR)/$(3).txt \
		$(FLOW_TIMEOUT) $(FLOW_OPENROAD) -no_init -exit -threads 4 scripts/clock_offsets.tcl \
		> $(CHAIN_ENDS_DIR)/$(3).log 2>&1 || { echo "chain-ends: $(1) could not be read, see $(CHAIN_ENDS_DIR)/$(3).log"; exit 1; }
endef

# The routed figures come in when final.odb and its SPEF are there.
chain-ends:
	@$(call flow_reads,$(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/scan_chains_cts.txt)
	@if [ -s $(FLOW_BUILD)/final.odb ]; then ( $(call flow_reads,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef,final) ) || exit 1; fi
	@mkdir -p $(CHAIN_ENDS_DIR)
	@rm -f $(CHAIN_ENDS_DIR)/*.txt
	@$(call clock_offsets,cts.odb,placement,cts)
	@routed=; \
	if [ -s $(FLOW_BUILD)/final.odb ] && [ -s $(FLOW_BUILD)/final.spef ]; then \
		$(call clock_offsets,final.odb,$(FLOW_BUILD)/final.spef,final); \
		routed="--routed $(CHAIN_ENDS_DIR)/final.txt"; \
	fi; \
	$(PYTHON) scripts/chain_ends.py --chains $(FLOW_BUILD)/scan_chains_cts.txt --cts $(CHAIN_ENDS_DIR)/cts.txt \
		$$routed --bound $(CHAIN_END_BOUND) > $(CHAIN_ENDS_DIR)/chain_ends.txt; \
	status=$$?; cat $(CHAIN_ENDS_DIR)/chain_ends.txt; exit $$status
