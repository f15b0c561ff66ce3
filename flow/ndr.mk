.PHONY: ndr-spacing

# double spacing of the clock roots and trunks in the final database
ndr-spacing:
	@$(call flow_reads,$(FLOW_BUILD)/final.odb)
	@mkdir -p $(FLOW_LOGS)
	@status=0; \
	NDR_DB=$(FLOW_BUILD)/final.odb $(FLOW_TIMEOUT) $(FLOW_OPENROAD) -python -no_init -exit \
		scripts/ndr_spacing.py > $(FLOW_LOGS)/ndr_spacing.log 2>&1 || status=1; \
	grep -v '^\(OpenROAD\|Features\|This program\|Components\)' $(FLOW_LOGS)/ndr_spacing.log; \
	grep -q '^ndr spacing: pass' $(FLOW_LOGS)/ndr_spacing.log || status=1; \
	exit $$status
