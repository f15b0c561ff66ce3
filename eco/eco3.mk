# ECO 3 (release 1.5): SLICE writes out of range refused, STATUS bit 3 and
# ID version 3. ECO 1's patch and then eco/eco3.patch are applied to a copy
# of the design under $(ECO3_BUILD)/src, so that the copy does not depend on
# ECO 1's build folder.

ECO3_BUILD := $(abspath $(BUILD))/eco3
ECO3_SRC := $(ECO3_BUILD)/src
ECO3_PATCHES := $(ECO1_PATCH) eco/eco3.patch
ECO3_CONFIG := signoff/$(TOP)_eco3.toml

.PHONY: eco3-src eco3-synth eco3-bench eco3-function eco3-formal eco3-formal-bad eco3-mutant-formal \
	eco3-mutant-formal-bad

# patched copy
$(ECO3_BUILD)/design.json: $(ECO3_PATCHES) eco/design_paths.py $(ECO1_TREE_FILES)
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r $(ECO1_TREE) $(ECO3_SRC)
	find $(ECO3_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO3_PATCHES); do \
		patch -s -d $(ECO3_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) eco/design_paths.py $(ECO3_SRC)/design.json $(BUILD)/eco3/src > $@.new
	mv $@.new $@

eco3-src: $(ECO3_BUILD)/design.json

# the patched RTL, synthesised by the base's synthesis settings
ECO3_RTL_LIST = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO3_SRC)/design.json"))["files"]))' 2>/dev/null)
ECO3_RTL = $(addprefix $(ECO3_SRC)/,$(ECO3_RTL_LIST))

$(ECO3_BUILD)/stamps/synth.sum: $(ECO3_BUILD)/design.json FORCE
	@mkdir -p $(@D)
	@{ echo '$(TOP) $(FLOW_DONT_USE)'; cd $(ECO3_SRC) && sha256sum $(ECO3_RTL_LIST); \
		cd $(CURDIR) && sha256sum flow/config.mk constraints/carnedd_rec_func.sdc; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO3_BUILD)/synth.v: $(ECO3_BUILD)/stamps/synth.sum
	rm -rf $(ECO3_BUILD)/orfs
	@mkdir -p $(ECO3_BUILD)/logs
	$(FLOW_ORFS_MAKE) \
		DESIGN_CONFIG=$(abspath flow/config.mk) \
		WORK_HOME=$(ECO3_BUILD)/orfs \
		VERILOG_FILES="$(ECO3_RTL)" \
		DONT_USE_CELLS="$(FLOW_DONT_USE)" \
		NUM_CORES=$(NUM_CORES) \
		synth > $(ECO3_BUILD)/logs/synth.log 2>&1 || \
		{ echo "synthesis of the patched RTL failed, see $(ECO3_BUILD)/logs/synth.log"; exit 1; }
	cp $(ECO3_BUILD)/orfs/results/asap7/$(TOP)/base/1_2_yosys.v $@

eco3-synth: $(ECO3_BUILD)/synth.v

eco3-bench: $(ECO3_BUILD)/design.json
	signoff run $(ECO3_CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff-eco3-bench

eco3-function: $(ECO3_BUILD)/design.json
	signoff run $(ECO3_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD)/signoff-eco3-function

# proofs on the patched copy
# ECO 1's proofs and the mutant proofs run again on the ECO 3 copy, since
# the register slave that several of them read has changed.
ECO3_FORMAL := $(ECO3_BUILD)/formal
ECO3_MUTANT_FORMAL := $(ECO3_BUILD)/mutant-formal

eco3-formal: $(ECO3_BUILD)/design.json
	mkdir -p $(ECO3_FORMAL)
	@status=0; \
	for proof in $(ECO1_PROOFS); do \
		if (cd $(ECO3_SRC)/formal && sby -f $$proof.sby proof -d $(ECO3_FORMAL)/$$proof-proof) > $(ECO3_FORMAL)/$$proof-proof.log 2>&1; then \
			echo "FORMAL PASS $$proof"; \
		else \
			echo "FORMAL FAIL $$proof: $$(grep -o 'DONE (.*' $(ECO3_FORMAL)/$$proof-proof.log | tail -1)"; \
			status=1; \
		fi; \
	done; \
	exit $$status

eco3-formal-bad: $(ECO3_BUILD)/design.json
	mkdir -p $(ECO3_FORMAL)
	@status=0; \
	for proof in $(ECO1_PROOFS); do \
		(cd $(ECO3_SRC)/formal && sby -f $$proof.sby bad -d $(ECO3_FORMAL)/$$proof-bad) > $(ECO3_FORMAL)/$$proof-bad.log 2>&1; \
		if grep -q 'DONE (FAIL' $(ECO3_FORMAL)/$$proof-bad.log; then \
			echo "FORMAL REFUTED $$proof: $$(grep -o 'failed assertion.*' $(ECO3_FORMAL)/$$proof-bad.log | head -1)"; \
		else \
			echo "FORMAL NOT REFUTED $$proof: $$(grep -o 'DONE (.*' $(ECO3_FORMAL)/$$proof-bad.log | tail -1)"; \
			status=1; \
		fi; \
	done; \
	exit $$status

eco3-mutant-formal: $(ECO3_BUILD)/design.json
	$(call mutant_proofs,$(ECO3_SRC)/tests/mutants,$(ECO1_MUTANT_PROOFS),$(ECO3_MUTANT_FORMAL))

eco3-mutant-formal-bad: $(ECO3_BUILD)/design.json
	$(call mutant_proofs_bad,$(ECO3_SRC)/tests/mutants,$(ECO1_MUTANT_PROOFS),$(ECO3_MUTANT_FORMAL))

# layout
# A metal-only change on ECO 2's final database, which the stage reads as it
# is and never remakes: spares connected, the branches to pins that changed
# nets cut back, the changed nets routed on M2 to M4 in a scratch session in
# which every other net is special, and their wires written back.
ECO3_SCRIPTS := $(abspath eco)
ECO3_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_SCRIPTS=$(FLOW_SCRIPTS) ECO1_BUILD=$(ECO1_BUILD) ECO1_SCRIPTS=$(ECO1_SCRIPTS) \
	ECO2_BUILD=$(ECO2_BUILD) ECO3_BUILD=$(ECO3_BUILD) ECO3_SCRIPTS=$(ECO3_SCRIPTS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	NUM_CORES=$(NUM_CORES)
ECO3_SESSION = $(ECO3_ENV) $(FLOW_OPENROAD) -python -no_init -exit -threads $(NUM_CORES) $(ECO3_SCRIPTS)/eco3_session.py
ECO3_FLOP_AFTER := u_axil_regs.s_axil_bresp\[1\]$$_SDFFE_PN0P_
ECO3_FLOP := eco2_spare_16_0
ECO3_USED_GROUPS = $(shell sed -n 's/.*eco2_spare_\([0-9]*\)_.*/\1/p' eco/eco3_change.tcl | sort -un | tr '\n' ' ')

.PHONY: eco3-netlist eco3-route eco3 eco3-paths eco3-masks eco3-masks-bad eco3-view eco3-checks eco3-handoff eco3-views eco3-picture

$(ECO3_BUILD)/eco3_netlist.odb: eco/eco3.tcl eco/eco3_change.tcl
	@$(call flow_reads,$(ECO2_BUILD)/final.odb $(ECO2_BUILD)/scan_chains.txt)
	@mkdir -p $(ECO3_BUILD)/logs
	$(ECO3_ENV) $(FLOW_OPENROAD) -no_init -exit -threads $(NUM_CORES) eco/eco3.tcl > $(ECO3_BUILD)/logs/netlist.log 2>&1 || \
		{ rm -f $@; echo "ECO 3 netlist change failed, see $(ECO3_BUILD)/logs/netlist.log"; exit 1; }

eco3-netlist: $(ECO3_BUILD)/eco3_netlist.odb

$(ECO3_BUILD)/eco3_routed.odb: $(ECO3_BUILD)/eco3_netlist.odb eco/eco3_session.py eco/eco3_wires.py
	cd $(ECO3_BUILD) && $(ECO3_SESSION) pins eco3_netlist.def changed_nets.txt pins.json > logs/pins.log 2>&1 || \
		{ echo "ECO 3 pin shapes failed, see $(ECO3_BUILD)/logs/pins.log"; exit 1; }
	cd $(ECO3_BUILD) && $(PYTHON) $(ECO3_SCRIPTS)/eco3_wires.py prune eco3_netlist.def changed_nets.txt pins.json \
		eco3_pruned.def reports/pruned_nets.rpt
	rm -f $(ECO3_BUILD)/blocked_vias.txt $(ECO3_BUILD)/logs/route_*
	@cd $(ECO3_BUILD) && best=; for round in 1 2 3; do \
		echo "ECO 3 routing, round $$round"; \
		rm -f scratch_routed.def.drc.rpt scratch_routed.def.close.txt; \
		$(ECO3_SESSION) route eco3_pruned.def changed_nets.txt scratch_routed.def > logs/route_$$round.log 2>&1 || \
			{ echo "ECO 3 routing failed, see $(ECO3_BUILD)/logs/route_$$round.log"; exit 1; }; \
		cp scratch_routed.def.close.txt logs/route_$$round.close.txt; \
		past=$$(grep -c 'reaches past' scratch_routed.def.close.txt); \
		if test -f scratch_routed.def.drc.rpt && grep -q 'violation type' scratch_routed.def.drc.rpt; then \
			cp scratch_routed.def.drc.rpt logs/route_$$round.drc.rpt; \
			echo "round $$round: $$(grep -c 'violation type' scratch_routed.def.drc.rpt) violations, $$past vias past their pins"; \
		else \
			echo "round $$round: no violation, $$past vias past their pins"; \
			if [ -z "$$best" ] || [ $$past -lt $$(cat best_round.past) ]; then \
				best=$$round; echo $$past > best_round.past; cp scratch_routed.def scratch_best.def; \
				cp scratch_routed.def.close.txt scratch_best.close.txt; \
			fi; \
			break; \
		fi; \
		cut -d' ' -f1-3 scratch_routed.def.close.txt >> blocked_vias.txt; \
	done; \
	if [ -z "$$best" ]; then echo "ECO 3 routing left violations in every round, see $(ECO3_BUILD)/logs"; exit 1; fi; \
	echo "ECO 3 routing takes round $$best"; \
	cp scratch_best.def scratch_routed.def; \
	{ echo "# vias whose M1 shape reaches past the pin, round $$best"; grep 'reaches past' scratch_best.close.txt || true; } \
		> reports/vias_past_pins.rpt
	cd $(ECO3_BUILD) && $(PYTHON) $(ECO3_SCRIPTS)/eco3_wires.py splice eco3_pruned.def scratch_routed.def changed_nets.txt \
		wires.json > reports/spliced_nets.rpt
	cd $(ECO3_BUILD) && $(ECO3_SESSION) apply eco3_netlist.odb wires.json eco3_routed.odb > logs/apply.log 2>&1 || \
		{ rm -f $@; echo "ECO 3 wires failed, see $(ECO3_BUILD)/logs/apply.log"; exit 1; }

eco3-route: $(ECO3_BUILD)/eco3_routed.odb

$(ECO3_BUILD)/final.odb: $(ECO3_BUILD)/eco3_routed.odb eco/eco3_final.tcl eco/eco3_common.tcl eco/eco3_chains.py
	$(PYTHON) eco/eco3_chains.py $(ECO2_BUILD)/scan_chains.txt '$(ECO3_FLOP_AFTER)' $(ECO3_FLOP) $(ECO3_BUILD)/scan_chains.txt
	$(ECO3_ENV) $(FLOW_OPENROAD) -no_init -exit -threads $(NUM_CORES) eco/eco3_final.tcl > $(ECO3_BUILD)/logs/final.log 2>&1 || \
		{ rm -f $@; echo "ECO 3 final views failed, see $(ECO3_BUILD)/logs/final.log"; exit 1; }

$(ECO3_BUILD)/final.gds: $(ECO3_BUILD)/final.odb scripts/gds_strip_timestamps.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
		--output $(ECO3_BUILD)/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(ECO3_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO3_BUILD)/final.def \
		-rd in_files="$(FLOW_CELL_GDS)" -rd seal_file="" -rd out_file=$(ECO3_BUILD)/final_merged.gds \
		-rd tech_file=$(ECO3_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO3_BUILD)/logs/gds.log 2>&1 || \
		{ echo "GDS merge failed, see $(ECO3_BUILD)/logs/gds.log"; exit 1; }
	klayout -zz -rd in_file=$(ECO3_BUILD)/final_merged.gds -rd out_file=$(ECO3_BUILD)/final_new.gds \
		-r scripts/gds_strip_timestamps.py >> $(ECO3_BUILD)/logs/gds.log 2>&1 || \
		{ echo "GDS rewrite without time stamps failed, see $(ECO3_BUILD)/logs/gds.log"; exit 1; }
	rm $(ECO3_BUILD)/final_merged.gds
	mv $(ECO3_BUILD)/final_new.gds $@

eco3: $(ECO3_BUILD)/final.gds

# setup and hold of every new path, with the spare flop's clock
eco3-paths:
	@$(call flow_reads,$(ECO3_BUILD)/final.odb $(ECO3_BUILD)/final.spef)
	$(ECO3_ENV) $(FLOW_OPENROAD) -no_init -exit -threads $(NUM_CORES) eco/eco3_paths.tcl > $(ECO3_BUILD)/logs/paths.log 2>&1 || \
		{ echo "ECO 3 path report failed, see $(ECO3_BUILD)/logs/paths.log"; exit 1; }
	@grep -c 'slack' $(ECO3_BUILD)/reports/new_paths_final.rpt

# masks to cut again
# A layer-by-layer XOR of ECO 2's and ECO 3's GDS must name only the lower
# metal and via masks. The bad run compares ECO 2's GDS with a copy of ECO
# 3's that has one more shape on M5, and must fail.
ECO3_MASKS := V1 M2 V2 M3 V3 M4
ECO3_KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)

eco3-masks:
	@$(call flow_reads,$(ECO2_BUILD)/final.gds $(ECO3_BUILD)/final.gds)
	$(ECO3_KLAYOUT_PYTHON) scripts/mask_diff.py $(ECO2_BUILD)/final.gds $(ECO3_BUILD)/final.gds $(ECO3_BUILD)/reports/masks.rpt $(ECO3_MASKS)

eco3-masks-bad:
	@$(call flow_reads,$(ECO2_BUILD)/final.gds $(ECO3_BUILD)/final.gds)
	$(ECO3_KLAYOUT_PYTHON) tests/faults/mask_diff_m5.py $(ECO3_BUILD)/final.gds $(ECO3_BUILD)/masks_bad.gds
	@if $(ECO3_KLAYOUT_PYTHON) scripts/mask_diff.py $(ECO2_BUILD)/final.gds $(ECO3_BUILD)/masks_bad.gds \
		$(ECO3_BUILD)/reports/masks_bad.rpt $(ECO3_MASKS) > /dev/null; then \
		echo "mask_diff passed a GDS with a changed M5"; exit 1; fi
	@grep '^FAIL' $(ECO3_BUILD)/reports/masks_bad.rpt
	@echo "mask_diff rejected the changed M5 as expected"

# checks and views on the ECO's database, as for ECO 2
ECO3_VIEW := $(ECO3_BUILD)/view
ECO3_CHECKS := scan-sim xcheck check-floorplan check-targets check-unit-loop chain-ends hold-buffers

eco3-view:
	@$(call flow_reads,$(addprefix $(ECO3_BUILD)/,$(ECO1_OWN) scan_chains.txt))
	rm -rf $(ECO3_VIEW)
	mkdir -p $(ECO3_VIEW)/flow
	for file in $(FLOW_BUILD)/*; do ln -s $$file $(ECO3_VIEW)/flow/; done
	rm -rf $(ECO3_VIEW)/flow/stamps $(addprefix $(ECO3_VIEW)/flow/,$(ECO1_OWN) scan_chains_cts.txt)
	cp -rp $(FLOW_BUILD)/stamps $(ECO3_VIEW)/flow/stamps
	for file in $(ECO1_OWN); do ln -s $(ECO3_BUILD)/$$file $(ECO3_VIEW)/flow/$$file; done
	ln -s $(ECO3_BUILD)/scan_chains.txt $(ECO3_VIEW)/flow/scan_chains_cts.txt

# xcheck runs on the patched RTL, the others on the view; spare-reach on
# the spares that are left, and the masks
eco3-checks: eco3-view
	@status=0; \
	for check in $(ECO3_CHECKS); do \
		if [ $$check = xcheck ]; then extra='RTL_FILES=$(ECO3_RTL)'; else extra=HOLD_CELL_LIMIT=65000; fi; \
		$(MAKE) --no-print-directory $$check BUILD=$(ECO3_VIEW) "$$extra" || { echo "$$check failed on ECO 3"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory spare-reach SPARE_DB=$(ECO3_BUILD)/final.odb SPARE_BUILD=$(ECO3_BUILD)/spare-reach \
		SPARE_USED_GROUPS='$(ECO3_USED_GROUPS)' || \
		{ echo "spare-reach failed on ECO 3"; status=1; }; \
	$(MAKE) --no-print-directory eco3-masks || { echo "eco3-masks failed"; status=1; }; \
	exit $$status

eco3-handoff: eco3-view
	@mkdir -p $(ECO3_BUILD)/handoff
	find $(ECO3_BUILD)/handoff -maxdepth 1 -type f ! -newer $(ECO3_BUILD)/final.odb -delete
	$(MAKE) --no-print-directory handoff BUILD=$(ECO3_VIEW) HANDOFF_DIR=$(ECO3_BUILD)/handoff \
		-o $(ECO3_VIEW)/flow/final.odb -o $(ECO3_VIEW)/flow/final.gds

eco3-views: eco3-view
	$(MAKE) --no-print-directory views BUILD=$(ECO3_VIEW) HANDOFF_DIR=$(ECO3_BUILD)/handoff VIEWS_DIR=$(CURDIR)/views/eco3

eco3-picture:
	@$(call flow_reads,$(ECO3_BUILD)/final.def)
	$(PYTHON) eco/eco2_picture.py $(ECO3_BUILD)/final.def runs/pictures/eco3.png 800
