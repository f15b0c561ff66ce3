# ECO 2 (release 1.4): spare cells on the final database of ECO 1. The
# function is ECO 1's, so its sign-off configuration reads ECO 1's patched
# copy of the design and its synthesized netlist.

ECO2_BUILD := $(abspath $(BUILD))/eco2
ECO2_CONFIG := signoff/$(TOP)_eco2.toml
ECO2_SCRIPTS := $(abspath eco)
ECO2_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_SCRIPTS=$(FLOW_SCRIPTS) ECO1_BUILD=$(ECO1_BUILD) ECO1_SCRIPTS=$(ECO1_SCRIPTS) \
	ECO2_BUILD=$(ECO2_BUILD) ECO2_SCRIPTS=$(ECO2_SCRIPTS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
ECO2_COMMON := eco/eco2_common.tcl eco/eco2_spares.tcl eco/eco1_common.tcl

.PHONY: eco2-place eco2-route eco2 eco2-bench eco2-function eco2-view eco2-checks eco2-handoff eco2-views \
	eco2-picture spare-reach eco2-derivation

# layout
# The stage reads ECO 1's final database as it is, and never remakes it.
$(ECO2_BUILD)/eco2_placed.odb: eco/eco2.tcl $(ECO2_COMMON) scripts/clock_report.tcl
	@$(call flow_reads,$(ECO1_BUILD)/final.odb $(ECO1_BUILD)/scan_chains.txt)
	@mkdir -p $(ECO2_BUILD)/logs
	$(ECO2_ENV) $(FLOW_OPENROAD) -no_init -exit -threads $(NUM_CORES) eco/eco2.tcl > $(ECO2_BUILD)/logs/place.log 2>&1 || \
		{ rm -f $@; echo "ECO 2 placement failed, see $(ECO2_BUILD)/logs/place.log"; exit 1; }

eco2-place: $(ECO2_BUILD)/eco2_placed.odb

# The router is tried again, up to three times, when it stops at a pin
# without access (DRT-1231), as in ECO 1. The pins listed in
# eco/eco2_access_pins.txt stopped an earlier run of the same placement,
# so their nets are routed again from the first try.
$(ECO2_BUILD)/eco2_routed.odb: $(ECO2_BUILD)/eco2_placed.odb eco/eco2_route.tcl eco/eco2_access_pins.txt $(ECO2_COMMON)
	grep -v '^#' eco/eco2_access_pins.txt > $(ECO2_BUILD)/access_pins.txt
	@for attempt in 1 2 3 4; do \
		log=$(ECO2_BUILD)/logs/route_$$attempt.log; \
		echo "ECO 2 routing, try $$attempt"; \
		if $(ECO2_ENV) $(FLOW_OPENROAD) -no_init -exit -threads $(NUM_CORES) eco/eco2_route.tcl > $$log 2>&1; then exit 0; fi; \
		pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | head -1); \
		if [ -z "$$pin" ] || [ $$attempt -eq 4 ]; then rm -f $@; echo "ECO 2 routing failed, see $$log"; exit 1; fi; \
		echo "$$pin" >> $(ECO2_BUILD)/access_pins.txt; \
	done

eco2-route: $(ECO2_BUILD)/eco2_routed.odb

$(ECO2_BUILD)/final.odb: $(ECO2_BUILD)/eco2_routed.odb eco/eco2_final.tcl $(ECO2_COMMON)
	$(ECO2_ENV) $(FLOW_OPENROAD) -no_init -exit -threads $(NUM_CORES) eco/eco2_final.tcl > $(ECO2_BUILD)/logs/final.log 2>&1 || \
		{ rm -f $@; echo "ECO 2 final views failed, see $(ECO2_BUILD)/logs/final.log"; exit 1; }
	cp $(ECO1_BUILD)/scan_chains.txt $(ECO2_BUILD)/scan_chains.txt

$(ECO2_BUILD)/final.gds: $(ECO2_BUILD)/final.odb scripts/gds_strip_timestamps.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
		--output $(ECO2_BUILD)/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(ECO2_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO2_BUILD)/final.def \
		-rd in_files="$(FLOW_CELL_GDS)" -rd seal_file="" -rd out_file=$(ECO2_BUILD)/final_merged.gds \
		-rd tech_file=$(ECO2_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO2_BUILD)/logs/gds.log 2>&1 || \
		{ echo "GDS merge failed, see $(ECO2_BUILD)/logs/gds.log"; exit 1; }
	klayout -zz -rd in_file=$(ECO2_BUILD)/final_merged.gds -rd out_file=$(ECO2_BUILD)/final_new.gds \
		-r scripts/gds_strip_timestamps.py >> $(ECO2_BUILD)/logs/gds.log 2>&1 || \
		{ echo "GDS rewrite without time stamps failed, see $(ECO2_BUILD)/logs/gds.log"; exit 1; }
	rm $(ECO2_BUILD)/final_merged.gds
	mv $(ECO2_BUILD)/final_new.gds $@

eco2: $(ECO2_BUILD)/final.gds

# function
# ECO 2 changes no function: its design, bench and proofs are ECO 1's.
eco2-bench: $(ECO1_BUILD)/design.json
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-eco2-bench

eco2-function: $(ECO1_BUILD)/design.json
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD)/signoff-eco2-function

# spare reach
# Every start standard cell must lie within the reach of a complete group.
SPARE_BUILD ?= $(abspath $(BUILD))/spare-reach
SPARE_DB ?= $(ECO2_BUILD)/final.odb

spare-reach:
	@$(call flow_reads,$(SPARE_DB))
	@mkdir -p $(SPARE_BUILD)
	@status=0; \
	SPARE_DB=$(SPARE_DB) timeout 1200 $(FLOW_OPENROAD) -no_init -exit -threads 1 scripts/spare_reach.tcl \
		> $(SPARE_BUILD)/spare_reach.log 2>&1 || status=1; \
	grep -v '^\[' $(SPARE_BUILD)/spare_reach.log | sed -n '/^spare_reach/,$$p'; \
	grep -q '^spare_reach: 0 failed' $(SPARE_BUILD)/spare_reach.log || status=1; \
	exit $$status

# checks and views on the ECO's database, as for ECO 1
ECO2_VIEW := $(ECO2_BUILD)/view
ECO2_CHECKS := scan-sim xcheck check-floorplan check-targets check-unit-loop chain-ends hold-buffers

eco2-view:
	@$(call flow_reads,$(addprefix $(ECO2_BUILD)/,$(ECO1_OWN) scan_chains.txt))
	rm -rf $(ECO2_VIEW)
	mkdir -p $(ECO2_VIEW)/flow
	for file in $(FLOW_BUILD)/*; do ln -s $$file $(ECO2_VIEW)/flow/; done
	rm -rf $(ECO2_VIEW)/flow/stamps $(addprefix $(ECO2_VIEW)/flow/,$(ECO1_OWN) scan_chains_cts.txt)
	cp -rp $(FLOW_BUILD)/stamps $(ECO2_VIEW)/flow/stamps
	for file in $(ECO1_OWN); do ln -s $(ECO2_BUILD)/$$file $(ECO2_VIEW)/flow/$$file; done
	ln -s $(ECO2_BUILD)/scan_chains.txt $(ECO2_VIEW)/flow/scan_chains_cts.txt

# xcheck runs on the patched RTL, the others on the view; spare-reach on
# the ECO's database, and hold-buffers with the cell target of ECO 2
eco2-checks: eco2-view
	@status=0; \
	for check in $(ECO2_CHECKS); do \
		if [ $$check = xcheck ]; then extra='RTL_FILES=$(ECO1_RTL)'; else extra=HOLD_CELL_LIMIT=65000; fi; \
		$(MAKE) --no-print-directory $$check BUILD=$(ECO2_VIEW) "$$extra" || { echo "$$check failed on ECO 2"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory spare-reach || { echo "spare-reach failed on ECO 2"; status=1; }; \
	exit $$status

eco2-handoff: eco2-view
	@mkdir -p $(ECO2_BUILD)/handoff
	find $(ECO2_BUILD)/handoff -maxdepth 1 -type f ! -newer $(ECO2_BUILD)/final.odb -delete
	$(MAKE) --no-print-directory handoff BUILD=$(ECO2_VIEW) HANDOFF_DIR=$(ECO2_BUILD)/handoff \
		-o $(ECO2_VIEW)/flow/final.odb -o $(ECO2_VIEW)/flow/final.gds

eco2-views: eco2-view
	$(MAKE) --no-print-directory views BUILD=$(ECO2_VIEW) HANDOFF_DIR=$(ECO2_BUILD)/handoff VIEWS_DIR=$(CURDIR)/views/eco2

# placement picture with the spare groups marked
eco2-picture:
	@$(call flow_reads,$(ECO2_BUILD)/final.def)
	$(PYTHON) eco/eco2_picture.py $(ECO2_BUILD)/final.def runs/pictures/eco2.png 800

# figures of the reach: the weakest spare's wire delay, and the slack of
# the logic likeliest to change
eco2-derivation:
	@$(call flow_reads,$(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.spef)
	@mkdir -p $(ECO2_BUILD)/logs
	$(ECO2_ENV) $(FLOW_OPENROAD) -no_init -exit -threads 1 eco/eco2_wire_delay.tcl > $(ECO2_BUILD)/logs/wire_delay.log 2>&1
	$(ECO2_ENV) $(FLOW_OPENROAD) -no_init -exit -threads $(NUM_CORES) eco/eco2_unit_slack.tcl > $(ECO2_BUILD)/logs/unit_slack.log 2>&1
	@sed -n '/^wire_um/,$$p' $(ECO2_BUILD)/logs/wire_delay.log
	@sed -n '/^unit flops/,$$p' $(ECO2_BUILD)/logs/unit_slack.log
