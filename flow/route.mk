# Clock tree and global routing, included at the end of flow.mk.

.PHONY: cts global-route clock-report

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/place.odb
$(FLOW_BUILD)/global_route.odb: $(FLOW_BUILD)/cts.odb

# both stages also run the clock report
$(FLOW_BUILD)/stamps/cts.sum $(FLOW_BUILD)/stamps/global_route.sum: FORCE
	$(call flow_stamp,flow/$(basename $(notdir $@)).tcl scripts/clock_report.tcl $(FLOW_STAGE_INPUTS),$(NUM_CORES))

cts: $(FLOW_BUILD)/cts.odb
global-route: $(FLOW_BUILD)/global_route.odb

# skew, insertion delay, SRAM lead and port registers of the built tree
clock-report: $(FLOW_BUILD)/cts.odb
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_TIMEOUT) $(FLOW_CHECK) scripts/clock_report.tcl > $(FLOW_LOGS)/clock_report.log 2>&1 || \
		{ echo "clock report failed, see $(FLOW_LOGS)/clock_report.log"; exit 1; }
	@grep -E '^(clock|  )' $(FLOW_LOGS)/clock_report.log
