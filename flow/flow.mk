# Physical flow through detailed placement. The including Makefile sets
# RTL_FILES, TOP and BUILD.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_BUILD := $(abspath $(BUILD))/flow
FLOW_ORFS := $(FLOW_BUILD)/orfs
FLOW_ORFS_RESULTS := $(FLOW_ORFS)/results/asap7/$(TOP)/base
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_SCRIPTS := $(abspath flow)
FLOW_OPENROAD := $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

export FLOW_BUILD FLOW_SCRIPTS NUM_CORES FLOW_HOME

.PHONY: synth floorplan place flow-ci-checks check-floorplan flow-ci-bad-inputs FORCE

# content stamps
# A stamp is rewritten only when the content of its inputs or its settings
# change, so a touched but unchanged file does not rerun a stage.
define flow_stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(FLOW_BUILD)/stamps/synth.sum: FORCE
	$(call flow_stamp,$(RTL_FILES) flow/config.mk constraints/carnedd_rec_func.sdc,$(TOP) $(RTL_FILES) $(FLOW_DONT_USE))

$(FLOW_BUILD)/synth.odb: $(FLOW_BUILD)/stamps/synth.sum
	rm -rf $(FLOW_ORFS)
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	start=$$(date +%s) && \
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
		DESIGN_CONFIG=$(abspath flow/config.mk) \
		WORK_HOME=$(FLOW_ORFS) \
		VERILOG_FILES="$(abspath $(RTL_FILES))" \
		DONT_USE_CELLS="$(FLOW_DONT_USE)" \
		NUM_CORES=$(NUM_CORES) \
		synth > $(FLOW_LOGS)/synth.log 2>&1 || \
		{ echo "synthesis failed, see $(FLOW_LOGS)/synth.log"; exit 1; } && \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(FLOW_REPORTS)/runtimes.txt
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth.v
	cp $(FLOW_ORFS_RESULTS)/1_synth.odb $@

synth: $(FLOW_BUILD)/synth.odb

# stages after synthesis
# Each stage reads the previous stage's database and writes its own.
FLOW_STAGE_INPUTS := flow/settings.tcl flow/common.tcl constraints/carnedd_rec_func.sdc

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.odb
$(FLOW_BUILD)/macro_place.odb: $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/pin_place.odb: $(FLOW_BUILD)/macro_place.odb
$(FLOW_BUILD)/scan_replace.odb: $(FLOW_BUILD)/pin_place.odb
$(FLOW_BUILD)/tapcell.odb: $(FLOW_BUILD)/scan_replace.odb
$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/tapcell.odb
$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/pdn.odb
$(FLOW_BUILD)/scan_stitch.odb: $(FLOW_BUILD)/global_place.odb
$(FLOW_BUILD)/resize.odb: $(FLOW_BUILD)/scan_stitch.odb
$(FLOW_BUILD)/detail_place.odb: $(FLOW_BUILD)/resize.odb

$(FLOW_BUILD)/stamps/%.sum: FORCE
	$(call flow_stamp,flow/$*.tcl $(FLOW_STAGE_INPUTS),$(NUM_CORES))

$(FLOW_BUILD)/%.odb: $(FLOW_BUILD)/stamps/%.sum
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	start=$$(date +%s) && \
	$(FLOW_OPENROAD) -no_init -exit -threads $(NUM_CORES) flow/$*.tcl > $(FLOW_LOGS)/$*.log 2>&1 || \
		{ rm -f $@; echo "$* failed, see $(FLOW_LOGS)/$*.log"; exit 1; } && \
	echo "$* $$(( $$(date +%s) - start )) s" >> $(FLOW_REPORTS)/runtimes.txt

.PRECIOUS: $(FLOW_BUILD)/stamps/%.sum $(FLOW_BUILD)/%.odb

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/detail_place.odb
	cp $< $@

floorplan: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb

# CI gates on the placed design
FLOW_CHECK := $(FLOW_OPENROAD) -no_init -exit -threads $(NUM_CORES)
FLOW_TIMEOUT := timeout 1800

flow-ci-checks: $(FLOW_BUILD)/place.odb
	@status=0; \
	for mode in func scan_shift; do \
		FLOW_CHECK_MODE=$$mode FLOW_CHECK_DB=$(FLOW_BUILD)/place.odb \
		FLOW_CHECK_SDC=$(abspath constraints/carnedd_rec_$$mode.sdc) \
		$(FLOW_TIMEOUT) $(FLOW_CHECK) flow/ci_checks.tcl > $(FLOW_LOGS)/ci_checks_$$mode.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|    )' $(FLOW_LOGS)/ci_checks_$$mode.log; \
		grep -q "^flow-ci-checks $$mode: 0 failed" $(FLOW_LOGS)/ci_checks_$$mode.log || status=1; \
	done; \
	exit $$status

check-floorplan: $(FLOW_BUILD)/place.odb
	@status=0; \
	FLOW_CHECK_DB=$(FLOW_BUILD)/place.odb $(FLOW_TIMEOUT) $(FLOW_CHECK) scripts/check_floorplan.tcl \
		> $(FLOW_LOGS)/check_floorplan.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|    )' $(FLOW_LOGS)/check_floorplan.log; \
	grep -q "^check_floorplan: 0 failed" $(FLOW_LOGS)/check_floorplan.log || status=1; \
	exit $$status

# Each gate must reject a broken input once. A case passes only when the
# check fails and names the gate that should have caught it.
FLOW_BAD := $(FLOW_BUILD)/bad-inputs

flow-ci-bad-inputs: $(FLOW_BUILD)/place.odb
	@mkdir -p $(FLOW_BAD)
	cp constraints/carnedd_rec_func.sdc $(FLOW_BAD)/unmatched_func.sdc
	echo 'set_false_path -to [get_ports no_such_port]' >> $(FLOW_BAD)/unmatched_func.sdc
	cp constraints/carnedd_rec_scan_shift.sdc $(FLOW_BAD)/unmatched_scan_shift.sdc
	echo 'set_load 4 [get_ports no_such_port]' >> $(FLOW_BAD)/unmatched_scan_shift.sdc
	sed '/$$key_outputs/d' constraints/carnedd_rec_func.sdc > $(FLOW_BAD)/unconstrained.sdc
	FLOW_BREAK=macro FLOW_BREAK_FROM=$(FLOW_BUILD)/place.odb FLOW_BREAK_TO=$(FLOW_BAD)/macro.odb \
		$(FLOW_CHECK) flow/break_copy.tcl > $(FLOW_BAD)/break_macro.log 2>&1
	FLOW_BREAK=supply FLOW_BREAK_FROM=$(FLOW_BUILD)/place.odb FLOW_BREAK_TO=$(FLOW_BAD)/supply.odb \
		$(FLOW_CHECK) flow/break_copy.tcl > $(FLOW_BAD)/break_supply.log 2>&1
	@status=0; \
	for case in "func $(FLOW_BAD)/unmatched_func.sdc $(FLOW_BUILD)/place.odb sdc_matches_func" \
		"scan_shift $(FLOW_BAD)/unmatched_scan_shift.sdc $(FLOW_BUILD)/place.odb sdc_matches_scan_shift" \
		"func $(FLOW_BAD)/unconstrained.sdc $(FLOW_BUILD)/place.odb unconstrained_endpoints" \
		"func $(abspath constraints/carnedd_rec_func.sdc) $(FLOW_BAD)/macro.odb macros_legal" \
		"func $(abspath constraints/carnedd_rec_func.sdc) $(FLOW_BAD)/supply.odb supply_connected"; do \
		set -- $$case; \
		FLOW_CHECK_MODE=$$1 FLOW_CHECK_SDC=$$2 FLOW_CHECK_DB=$$3 \
			$(FLOW_TIMEOUT) $(FLOW_CHECK) flow/ci_checks.tcl > $(FLOW_BAD)/$$4.log 2>&1; \
		if [ $$? -eq 1 ] && grep -q "^FAIL $$4 " $(FLOW_BAD)/$$4.log; then \
			echo "rejected as expected: $$4"; \
		else \
			echo "NOT REJECTED: $$4"; status=1; \
		fi; \
	done; \
	FLOW_CHECK_DB=$(FLOW_BAD)/macro.odb $(FLOW_TIMEOUT) $(FLOW_CHECK) scripts/check_floorplan.tcl \
		> $(FLOW_BAD)/check_floorplan.log 2>&1; \
	if [ $$? -eq 1 ] && grep -q "^FAIL macro_placement_and_orientation" $(FLOW_BAD)/check_floorplan.log; then \
		echo "rejected as expected: check_floorplan macro_placement_and_orientation"; \
	else \
		echo "NOT REJECTED: check_floorplan macro_placement_and_orientation"; status=1; \
	fi; \
	exit $$status

# clock tree and global routing
-include flow/route.mk
