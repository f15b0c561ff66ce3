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

# stage keys
# The key of a stage is its settings line and the SHA-256 of its input
# files. FLOW_SETTINGS_stage and FLOW_INPUTS_stage give them where they
# differ from the thread count and the stage script with the common inputs.
flow_settings = $(or $(FLOW_SETTINGS_$(1)),$(NUM_CORES))
flow_inputs = $(or $(FLOW_INPUTS_$(1)),flow/$(1).tcl $(FLOW_STAGE_INPUTS))
flow_key = { echo '$(call flow_settings,$(1))'; sha256sum $(call flow_inputs,$(1)); }

# content stamps
# A stamp is rewritten only when the key changes, so a touched but
# unchanged file does not rerun a stage.
define flow_stamp
	@mkdir -p $(dir $@)
	@$(call flow_key,$(1)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_BUILD)/stamps/%.sum: FORCE
	$(call flow_stamp,$*)

# synthesis
# make runs a recipe line that names $(MAKE) even under -n. ORFS is called
# through FLOW_ORFS_MAKE instead, so that make -n only prints the call.
FLOW_INPUTS_synth = $(RTL_FILES) flow/config.mk constraints/carnedd_rec_func.sdc
FLOW_SETTINGS_synth = $(TOP) $(RTL_FILES) $(FLOW_DONT_USE)
FLOW_ORFS_MAKE = $(MAKE) -C $(FLOW_HOME) --no-print-directory

$(FLOW_BUILD)/synth.odb: $(FLOW_BUILD)/stamps/synth.sum
	rm -rf $(FLOW_ORFS)
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	start=$$(date +%s) && \
	$(FLOW_ORFS_MAKE) \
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

# read-only targets
# Checks, views and pictures read the files of the build as they are and
# never remake them, because a remake from a check run with another
# NUM_CORES would rewrite every stage key and start the flow again. Each
# file must exist, and each stage from synthesis through the last one that
# wrote them must still have the key that the committed scripts and
# settings give. The stamp's own thread count stands in for NUM_CORES in
# that comparison, so a check can run on fewer threads than the build did.
FLOW_STAGES := synth floorplan macro_place pin_place scan_replace tapcell pdn global_place \
	scan_stitch resize detail_place cts global_route detail_route eco final

# writers of the files not named after their stage
FLOW_WRITER_place := detail_place
FLOW_WRITER_scan_chains := scan_stitch
FLOW_WRITER_scan_chains_cts := cts
FLOW_WRITER_eco_before := eco
FLOW_WRITER_eco_after := eco

flow_writer = $(if $(filter $(FLOW_BUILD)/%,$(1)),$(or $(FLOW_WRITER_$(basename $(notdir $(1)))),$(filter $(basename $(notdir $(1))),$(FLOW_STAGES))))
flow_through = $(if $(filter $(1),$(2)),$(firstword $(2)) $(call flow_through,$(1),$(wordlist 2,$(words $(2)),$(2))))

define flow_key_check
stamp=$(FLOW_BUILD)/stamps/$(1).sum; \
if [ ! -s $$stamp ]; then \
	echo "$@: stage $(1) has no key, $$stamp is missing"; status=1; \
else \
	key=$$($(call flow_key,$(1))); \
	built=$$(sed -E '1s/^[0-9]+( |$$)/$(NUM_CORES)\1/' $$stamp); \
	if [ "$$key" != "$$built" ]; then \
		echo "$@: stage $(1) is stale, $$stamp differs from the committed scripts and settings in"; \
		printf '%s\n' "$$key" | grep -vxF -e "$$built" | sed -E 's/^[0-9a-f]{64}  //; s/^/    /'; \
		status=1; \
	fi; \
fi;
endef

# A file older than the key of its stage or an earlier one was left by a
# run that stopped after the key changed.
define flow_age_check
for stage in $(call flow_through,$(2),$(FLOW_STAGES)); do \
	if [ $(FLOW_BUILD)/stamps/$$stage.sum -nt $(1) ]; then \
		echo "$@: $(1) predates the key of stage $$stage"; status=1; \
	fi; \
done;
endef

# the files that a target reads, and the stage that wrote those kept outside
# the build folder
define flow_reads
status=0; \
for file in $(1); do \
	test -s $$file || { echo "$@: $$file is missing"; status=1; }; \
done; \
if [ $$status -ne 0 ]; then echo "$@ reads the build as it is, and the flow targets make it"; exit 1; fi; \
$(foreach stage,$(call flow_through,$(2) $(foreach file,$(1),$(call flow_writer,$(file))),$(FLOW_STAGES)),$(call flow_key_check,$(stage))) \
$(foreach file,$(1),$(if $(or $(call flow_writer,$(file)),$(2)),$(call flow_age_check,$(file),$(or $(call flow_writer,$(file)),$(2))))) \
exit $$status
endef

# CI gates on the placed design
FLOW_CHECK := $(FLOW_OPENROAD) -no_init -exit -threads $(NUM_CORES)
FLOW_TIMEOUT := timeout 1800

flow-ci-checks:
	@$(call flow_reads,$(FLOW_BUILD)/place.odb)
	@mkdir -p $(FLOW_LOGS)
	@status=0; \
	for mode in func scan_shift; do \
		FLOW_CHECK_MODE=$$mode FLOW_CHECK_DB=$(FLOW_BUILD)/place.odb \
		FLOW_CHECK_SDC=$(abspath constraints/carnedd_rec_$$mode.sdc) \
		$(FLOW_TIMEOUT) $(FLOW_CHECK) flow/ci_checks.tcl > $(FLOW_LOGS)/ci_checks_$$mode.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|    )' $(FLOW_LOGS)/ci_checks_$$mode.log; \
		grep -q "^flow-ci-checks $$mode: 0 failed" $(FLOW_LOGS)/ci_checks_$$mode.log || status=1; \
	done; \
	exit $$status

# The floorplan check also reads the scan flops as swapped in and the chains.
FLOW_FLOORPLAN_READS := $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/scan_replace.odb $(FLOW_BUILD)/scan_chains.txt

check-floorplan:
	@$(call flow_reads,$(FLOW_FLOORPLAN_READS))
	@mkdir -p $(FLOW_LOGS)
	@status=0; \
	FLOW_CHECK_DB=$(FLOW_BUILD)/place.odb $(FLOW_TIMEOUT) $(FLOW_CHECK) scripts/check_floorplan.tcl \
		> $(FLOW_LOGS)/check_floorplan.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|    )' $(FLOW_LOGS)/check_floorplan.log; \
	grep -q "^check_floorplan: 0 failed" $(FLOW_LOGS)/check_floorplan.log || status=1; \
	exit $$status

# Each gate must reject a broken input once. A case passes only when the
# check fails and names the gate that should have caught it.
FLOW_BAD := $(FLOW_BUILD)/bad-inputs

flow-ci-bad-inputs:
	@$(call flow_reads,$(FLOW_FLOORPLAN_READS))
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
