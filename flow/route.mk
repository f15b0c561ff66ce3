# Clock tree, routing and the final views, included at the end of flow.mk.

.PHONY: cts global-route route eco final gds clock-report

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/place.odb
$(FLOW_BUILD)/global_route.odb: $(FLOW_BUILD)/cts.odb
$(FLOW_BUILD)/detail_route.odb: $(FLOW_BUILD)/global_route.odb
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/detail_route.odb
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/eco.odb

# SCAN_ORDER=clock orders each chain by clock leaf once the tree is built;
# SCAN_ORDER=place keeps the order of the scan stitch stage (release 1.0).
SCAN_ORDER ?= clock
export SCAN_ORDER

# SCAN_END_BOUND (ps) puts at each end of every chain a flop whose leaf
# arrives within it of its clock's mean at the slow and the fast corner
# (specification, section Scan); empty keeps the ends that the walk gives,
# as in release 1.1.
SCAN_END_BOUND ?= 14
export SCAN_END_BOUND

# hold margins in ps of the three repairing stages (specification, section
# Hold margins)
CTS_HOLD_MARGIN ?= 7
GRT_HOLD_MARGIN ?= 7
ECO_HOLD_MARGIN ?= 11
export CTS_HOLD_MARGIN GRT_HOLD_MARGIN ECO_HOLD_MARGIN

FLOW_INPUTS_cts = flow/cts.tcl flow/scan_order.tcl scripts/clock_report.tcl $(FLOW_STAGE_INPUTS)
FLOW_SETTINGS_cts = $(NUM_CORES) $(SCAN_ORDER) bound=$(SCAN_END_BOUND) hold=$(CTS_HOLD_MARGIN)

# ECO_ROUTE=changed routes again only the nets that the ECO repair changed;
# ECO_ROUTE=all routes every net again.
ECO_ROUTE ?= all
export ECO_ROUTE

FLOW_SETTINGS_eco = $(NUM_CORES) $(ECO_ROUTE) hold=$(ECO_HOLD_MARGIN)

# these stages also run the clock report
FLOW_INPUTS_global_route = flow/global_route.tcl scripts/clock_report.tcl $(FLOW_STAGE_INPUTS)
FLOW_SETTINGS_global_route = $(NUM_CORES) hold=$(GRT_HOLD_MARGIN)
FLOW_INPUTS_final = flow/final.tcl scripts/clock_report.tcl $(FLOW_STAGE_INPUTS)

cts: $(FLOW_BUILD)/cts.odb
global-route: $(FLOW_BUILD)/global_route.odb
route: $(FLOW_BUILD)/detail_route.odb
eco: $(FLOW_BUILD)/eco.odb
final: $(FLOW_BUILD)/final.odb

# GDS
# The platform's KLayout technology maps the LEF and DEF layers to GDS, and
# its LEF paths count from the DEF's folder. The SRAMs have no layout and
# stay empty cells.
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(FLOW_PLATFORM)/lef/fakeram_256x128.lef \
	$(FLOW_PLATFORM)/lef/fakeram7_64x256.lef \
	$(FLOW_PLATFORM)/lef/fakeram7_256x32.lef
FLOW_CELL_GDS := $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb scripts/gds_strip_timestamps.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
		--output $(FLOW_BUILD)/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(FLOW_BUILD)/final.def \
		-rd in_files="$(FLOW_CELL_GDS)" -rd seal_file="" -rd out_file=$(FLOW_BUILD)/final_merged.gds \
		-rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/gds.log 2>&1 || \
		{ echo "GDS merge failed, see $(FLOW_LOGS)/gds.log"; exit 1; }
	klayout -zz -rd in_file=$(FLOW_BUILD)/final_merged.gds -rd out_file=$(FLOW_BUILD)/final_new.gds \
		-r scripts/gds_strip_timestamps.py >> $(FLOW_LOGS)/gds.log 2>&1 || \
		{ echo "GDS rewrite without time stamps failed, see $(FLOW_LOGS)/gds.log"; exit 1; }
	rm $(FLOW_BUILD)/final_merged.gds
	mv $(FLOW_BUILD)/final_new.gds $@

gds: $(FLOW_BUILD)/final.gds

# skew, insertion delay, SRAM lead and port registers of the built tree
clock-report:
	@$(call flow_reads,$(FLOW_BUILD)/cts.odb)
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_TIMEOUT) $(FLOW_CHECK) scripts/clock_report.tcl > $(FLOW_LOGS)/clock_report.log 2>&1 || \
		{ echo "clock report failed, see $(FLOW_LOGS)/clock_report.log"; exit 1; }
	@grep -E '^(clock|  )' $(FLOW_LOGS)/clock_report.log
