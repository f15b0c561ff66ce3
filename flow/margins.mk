# Hold margins of the clock tree, global route and ECO stages, measured on
# the databases of $(FLOW_BUILD) and written to HOLD_MARGINS_DIR. Only the
# databases and SPEF files are read, so the target can run on a released
# build from a checkout whose stage keys match it.

.PHONY: hold-margins

HOLD_MARGINS_DIR ?= $(abspath $(BUILD))/hold_margins
HOLD_MARGINS_THREADS ?= 4
HOLD_MARGINS_INPUTS := cts.odb global_route.odb detail_route.odb eco.odb eco_before.spef eco_after.spef

# name, database, parasitics and the names of the stage's own hold buffers
define hold_margins_state
	HOLD_MARGINS_DB=$(FLOW_BUILD)/$(2) HOLD_MARGINS_PARASITICS=$(3) HOLD_MARGINS_BUFFERS='$(4)' \
		HOLD_MARGINS_OUT=$(HOLD_MARGINS_DIR)/$(1) $(FLOW_TIMEOUT) $(FLOW_OPENROAD) -no_init -exit \
		-threads $(HOLD_MARGINS_THREADS) scripts/hold_margins.tcl > $(HOLD_MARGINS_DIR)/$(1).log 2>&1 || \
		{ echo "hold-margins: $(1) failed, see $(HOLD_MARGINS_DIR)/$(1).log"; exit 1; }
endef

# Two sessions run at a time. The routed extraction is the one that the
# ECO stage made of detail_route.odb before its own repair.
hold-margins:
	@$(call flow_reads,$(addprefix $(FLOW_BUILD)/,$(HOLD_MARGINS_INPUTS)))
	@mkdir -p $(HOLD_MARGINS_DIR)
	@rm -f $(HOLD_MARGINS_DIR)/*.slacks $(HOLD_MARGINS_DIR)/*.nets $(HOLD_MARGINS_DIR)/*.buffers
	@( $(call hold_margins_state,cts,cts.odb,placement,hold[0-9]+) ) & first=$$!; \
	( $(call hold_margins_state,global_route,global_route.odb,global_routing,) ) & second=$$!; \
	status=0; wait $$first || status=1; wait $$second || status=1; exit $$status
	@( $(call hold_margins_state,eco_before,detail_route.odb,$(FLOW_BUILD)/eco_before.spef,) ) & first=$$!; \
	( $(call hold_margins_state,eco_after,eco.odb,$(FLOW_BUILD)/eco_after.spef,eco_hold_[0-9]+) ) & second=$$!; \
	status=0; wait $$first || status=1; wait $$second || status=1; exit $$status
	@$(PYTHON) scripts/hold_margins.py \
		--touched "eco buffers=$(HOLD_MARGINS_DIR)/eco_after:eco_hold_:$(ECO_HOLD_MARGIN)" \
		--window "clock tree=$(HOLD_MARGINS_DIR)/cts:$(CTS_HOLD_MARGIN):8,10,12,15" \
		--window "global route=$(HOLD_MARGINS_DIR)/global_route:$(GRT_HOLD_MARGIN):8,10,12,15" \
		--window "eco=$(HOLD_MARGINS_DIR)/eco_before:$(ECO_HOLD_MARGIN):12,13,15" \
		--buffers "clock tree buffers=$(HOLD_MARGINS_DIR)/cts.buffers:$(CTS_HOLD_MARGIN),6,5,4" \
		--buffers "eco buffers=$(HOLD_MARGINS_DIR)/eco_after.buffers:$(ECO_HOLD_MARGIN),10,8,6" \
		"clock tree=$(HOLD_MARGINS_DIR)/cts:$(HOLD_MARGINS_DIR)/eco_before" \
		"global route=$(HOLD_MARGINS_DIR)/global_route:$(HOLD_MARGINS_DIR)/eco_before" \
		"eco=$(HOLD_MARGINS_DIR)/eco_before:$(HOLD_MARGINS_DIR)/eco_after" \
		> $(HOLD_MARGINS_DIR)/hold_margins.txt || { cat $(HOLD_MARGINS_DIR)/hold_margins.txt; exit 1; }
	@cat $(HOLD_MARGINS_DIR)/hold_margins.txt
