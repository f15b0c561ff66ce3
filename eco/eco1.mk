# ECO 1 (release 1.3) on the final database of release 1.2. The patch is
# applied to a copy of the design under $(ECO1_BUILD)/src, and its sign-off
# configuration reads the copy through $(ECO1_BUILD)/design.json.

ECO1_BUILD := $(abspath $(BUILD))/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCH := eco/eco1.patch
ECO1_TREE := rtl model models tb tests formal constraints flow doc design.json
ECO1_CONFIG := signoff/$(TOP)_eco1.toml

.PHONY: eco1-src eco1-synth eco1-bench eco1-function eco1-formal eco1-formal-bad eco1-place eco1-route eco1-reroute eco1

# patched copy
# The copy is made again whenever the patch or a file that it starts from
# changes, and design.json names its files from the project's root.
ECO1_TREE_FILES := $(shell find $(ECO1_TREE) -type f -not -name '*.pyc' 2>/dev/null)

$(ECO1_BUILD)/design.json: $(ECO1_PATCH) eco/design_paths.py $(ECO1_TREE_FILES)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_TREE) $(ECO1_SRC)
	find $(ECO1_SRC) -name __pycache__ -prune -exec rm -rf {} +
	patch -s -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $(ECO1_PATCH)
	$(PYTHON) eco/design_paths.py $(ECO1_SRC)/design.json $(BUILD)/eco1/src > $@.new
	mv $@.new $@

eco1-src: $(ECO1_BUILD)/design.json

# the patched RTL, synthesised by the base's synthesis settings
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))'))

# The copy is made anew with every change of the patch, so synthesis keys
# on the content of the patched RTL, as the base's stages do.
$(ECO1_BUILD)/stamps/synth.sum: $(ECO1_BUILD)/design.json FORCE
	@mkdir -p $(@D)
	@{ echo '$(TOP) $(FLOW_DONT_USE)'; cd $(ECO1_SRC) && sha256sum $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))' 2>/dev/null); \
		cd $(CURDIR) && sha256sum flow/config.mk constraints/carnedd_rec_func.sdc; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_BUILD)/synth.v: $(ECO1_BUILD)/stamps/synth.sum
	rm -rf $(ECO1_BUILD)/orfs
	@mkdir -p $(ECO1_BUILD)/logs
	$(FLOW_ORFS_MAKE) \
		DESIGN_CONFIG=$(abspath flow/config.mk) \
		WORK_HOME=$(ECO1_BUILD)/orfs \
		VERILOG_FILES="$(ECO1_RTL)" \
		DONT_USE_CELLS="$(FLOW_DONT_USE)" \
		NUM_CORES=$(NUM_CORES) \
		synth > $(ECO1_BUILD)/logs/synth.log 2>&1 || \
		{ echo "synthesis of the patched RTL failed, see $(ECO1_BUILD)/logs/synth.log"; exit 1; }
	cp $(ECO1_BUILD)/orfs/results/asap7/$(TOP)/base/1_2_yosys.v $@

eco1-synth: $(ECO1_BUILD)/synth.v

eco1-bench: $(ECO1_BUILD)/design.json
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-eco1-bench

eco1-function: $(ECO1_BUILD)/design.json
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD)/signoff-eco1-function

# proofs on the patched copy
# The mutant proofs of the base run again on the patched RTL, and
# slice_counts proves the wrap of the slice counters on the patched key
# output. eco1-formal-bad runs every task with its deliberately wrong
# property, which slice_counts states as counters that stop at 0xFFFF, and
# passes only when every task fails with a counterexample.
ECO1_PROOFS = $(FORMAL_PROOFS) slice_counts
ECO1_FORMAL := $(ECO1_BUILD)/formal

eco1-formal: $(ECO1_BUILD)/design.json
	mkdir -p $(ECO1_FORMAL)
	@status=0; \
	for proof in $(ECO1_PROOFS); do \
		if (cd $(ECO1_SRC)/formal && sby -f $$proof.sby proof -d $(ECO1_FORMAL)/$$proof-proof) > $(ECO1_FORMAL)/$$proof-proof.log 2>&1; then \
			echo "FORMAL PASS $$proof"; \
		else \
			echo "FORMAL FAIL $$proof: $$(grep -o 'DONE (.*' $(ECO1_FORMAL)/$$proof-proof.log | tail -1)"; \
			status=1; \
		fi; \
	done; \
	exit $$status

eco1-formal-bad: $(ECO1_BUILD)/design.json
	mkdir -p $(ECO1_FORMAL)
	@status=0; \
	for proof in $(ECO1_PROOFS); do \
		(cd $(ECO1_SRC)/formal && sby -f $$proof.sby bad -d $(ECO1_FORMAL)/$$proof-bad) > $(ECO1_FORMAL)/$$proof-bad.log 2>&1; \
		if grep -q 'DONE (FAIL' $(ECO1_FORMAL)/$$proof-bad.log; then \
			echo "FORMAL REFUTED $$proof: $$(grep -o 'failed assertion.*' $(ECO1_FORMAL)/$$proof-bad.log | head -1)"; \
		else \
			echo "FORMAL NOT REFUTED $$proof: $$(grep -o 'DONE (.*' $(ECO1_FORMAL)/$$proof-bad.log | tail -1)"; \
			status=1; \
		fi; \
	done; \
	exit $$status

# gate-level patch
# eco/eco1_patch.v gives the change in terms of the base's registers. It is
# mapped on its own, and its cells are listed for the layout stage.
ECO1_SCRIPTS := $(abspath eco)
ECO1_LIBRARY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO1_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_SCRIPTS=$(FLOW_SCRIPTS) ECO1_BUILD=$(ECO1_BUILD) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO1_SCRIPTS=$(ECO1_SCRIPTS) ECO1_PATCH_CELLS=$(ECO1_BUILD)/patch_cells.tcl ECO1_CONE_CELLS=$(ECO1_BUILD)/cone_cells.tcl

$(ECO1_BUILD)/patch_cells.tcl: eco/eco1_patch.v eco/eco1_synth.tcl eco/patch_cells.py
	@mkdir -p $(ECO1_BUILD)/lib $(ECO1_BUILD)/logs
	for group in AO INVBUF OA SIMPLE; do \
		zcat $(ECO1_LIBRARY)/asap7sc7p5t_$${group}_LVT_SS_nldm_*.lib.gz > $(ECO1_BUILD)/lib/$$group.lib || exit 1; \
	done
	cp $(ECO1_LIBRARY)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(ECO1_BUILD)/lib/SEQ.lib
	ECO1_LIB=$(ECO1_BUILD)/lib ECO1_SCRIPTS=$(ECO1_SCRIPTS) ECO1_BUILD=$(ECO1_BUILD) \
		yosys -q -l $(ECO1_BUILD)/logs/patch_synth.log -c eco/eco1_synth.tcl > /dev/null || \
		{ echo "patch synthesis failed, see $(ECO1_BUILD)/logs/patch_synth.log"; exit 1; }
	$(PYTHON) eco/patch_cells.py $(ECO1_BUILD)/patch.json eco1_patch > $@.new
	mv $@.new $@

# The response register's fan-in cone is taken whole from the synthesized
# patched RTL.
ECO1_CONES := u_axil_regs.s_axil_rresp[1]$$_SDFFE_PN0P_

$(ECO1_BUILD)/cone_cells.tcl: $(ECO1_BUILD)/synth.v eco/cone_cells.py
	$(PYTHON) eco/cone_cells.py $< $(foreach register,$(ECO1_CONES),'\$(register)') > $@.new
	mv $@.new $@

# layout
# The stage reads the base's final database as it is, and never remakes it.
$(ECO1_BUILD)/eco1_placed.odb: $(ECO1_BUILD)/patch_cells.tcl $(ECO1_BUILD)/cone_cells.tcl eco/eco1.tcl eco/eco1_common.tcl
	@$(call flow_reads,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/scan_chains_cts.txt)
	$(ECO1_ENV) $(FLOW_OPENROAD) -no_init -exit -threads $(NUM_CORES) eco/eco1.tcl > $(ECO1_BUILD)/logs/place.log 2>&1 || \
		{ rm -f $@; echo "ECO 1 placement failed, see $(ECO1_BUILD)/logs/place.log"; exit 1; }

eco1-place: $(ECO1_BUILD)/eco1_placed.odb

# The router is tried again, up to three times, when it stops at a pin
# without access (DRT-1231); the net at that pin is then routed again too.
define eco1_route
	rm -f $(ECO1_BUILD)/access_pins_$(2).txt
	@for attempt in 1 2 3 4; do \
		log=$(ECO1_BUILD)/logs/$(2)_$$attempt.log; \
		echo "ECO 1 routing $(1) to $(2), try $$attempt"; \
		if ECO1_ROUTE_IN=$(1) ECO1_ROUTE_OUT=$(2) $(ECO1_ENV) $(FLOW_OPENROAD) -no_init -exit -threads $(NUM_CORES) \
			eco/eco1_route.tcl > $$log 2>&1; then exit 0; fi; \
		pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | head -1); \
		if [ -z "$$pin" ] || [ $$attempt -eq 4 ]; then rm -f $(ECO1_BUILD)/$(2).odb; echo "ECO 1 routing failed, see $$log"; exit 1; fi; \
		echo "$$pin" >> $(ECO1_BUILD)/access_pins_$(2).txt; \
	done
endef

$(ECO1_BUILD)/eco1_routed.odb: $(ECO1_BUILD)/eco1_placed.odb eco/eco1_route.tcl eco/eco1_common.tcl
	$(call eco1_route,eco1_placed,eco1_routed)

$(ECO1_BUILD)/eco1_repaired.odb: $(ECO1_BUILD)/eco1_routed.odb eco/eco1_repair.tcl eco/eco1_common.tcl
	$(ECO1_ENV) $(FLOW_OPENROAD) -no_init -exit -threads $(NUM_CORES) eco/eco1_repair.tcl \
		> $(ECO1_BUILD)/logs/repair.log 2>&1 || \
		{ rm -f $@; echo "ECO 1 repair failed, see $(ECO1_BUILD)/logs/repair.log"; exit 1; }

# a repair that added no buffer leaves the routes as they are
$(ECO1_BUILD)/eco1_rerouted.odb: $(ECO1_BUILD)/eco1_repaired.odb
	@if [ "$$(cat $(ECO1_BUILD)/hold_buffers.txt)" = 0 ]; then \
		echo "ECO 1 repair added no buffer"; cp $< $@; \
	else \
		$(MAKE) --no-print-directory eco1-reroute; \
	fi

eco1-reroute:
	$(call eco1_route,eco1_repaired,eco1_rerouted)

$(ECO1_BUILD)/final.odb: $(ECO1_BUILD)/eco1_rerouted.odb eco/eco1_final.tcl eco/eco1_common.tcl
	$(ECO1_ENV) $(FLOW_OPENROAD) -no_init -exit -threads $(NUM_CORES) eco/eco1_final.tcl > $(ECO1_BUILD)/logs/final.log 2>&1 || \
		{ rm -f $@; echo "ECO 1 final views failed, see $(ECO1_BUILD)/logs/final.log"; exit 1; }

$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.odb scripts/gds_strip_timestamps.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
		--output $(ECO1_BUILD)/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(ECO1_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO1_BUILD)/final.def \
		-rd in_files="$(FLOW_CELL_GDS)" -rd seal_file="" -rd out_file=$(ECO1_BUILD)/final_merged.gds \
		-rd tech_file=$(ECO1_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO1_BUILD)/logs/gds.log 2>&1 || \
		{ echo "GDS merge failed, see $(ECO1_BUILD)/logs/gds.log"; exit 1; }
	klayout -zz -rd in_file=$(ECO1_BUILD)/final_merged.gds -rd out_file=$(ECO1_BUILD)/final_new.gds \
		-r scripts/gds_strip_timestamps.py >> $(ECO1_BUILD)/logs/gds.log 2>&1 || \
		{ echo "GDS rewrite without time stamps failed, see $(ECO1_BUILD)/logs/gds.log"; exit 1; }
	rm $(ECO1_BUILD)/final_merged.gds
	mv $(ECO1_BUILD)/final_new.gds $@

eco1-route: $(ECO1_BUILD)/eco1_routed.odb
eco1: $(ECO1_BUILD)/final.gds

# checks and views on the ECO's database
# The project's own checks and view writers read the files of a flow build
# folder. The view folder is such a folder: its final database, netlist,
# parasitics, GDS and chain listing are the ECO's, and every other file
# and the stage keys are the base's.
ECO1_VIEW := $(ECO1_BUILD)/view
ECO1_OWN := final.odb final.def final.v final.spef final.gds
ECO1_CHECKS := scan-sim xcheck check-floorplan check-targets check-unit-loop chain-ends hold-buffers

.PHONY: eco1-view eco1-checks eco1-handoff eco1-views eco1-picture

eco1-view:
	@$(call flow_reads,$(addprefix $(ECO1_BUILD)/,$(ECO1_OWN) scan_chains.txt))
	rm -rf $(ECO1_VIEW)
	mkdir -p $(ECO1_VIEW)/flow
	for file in $(FLOW_BUILD)/*; do ln -s $$file $(ECO1_VIEW)/flow/; done
	rm -rf $(ECO1_VIEW)/flow/stamps $(addprefix $(ECO1_VIEW)/flow/,$(ECO1_OWN) scan_chains_cts.txt)
	cp -rp $(FLOW_BUILD)/stamps $(ECO1_VIEW)/flow/stamps
	for file in $(ECO1_OWN); do ln -s $(ECO1_BUILD)/$$file $(ECO1_VIEW)/flow/$$file; done
	ln -s $(ECO1_BUILD)/scan_chains.txt $(ECO1_VIEW)/flow/scan_chains_cts.txt

# xcheck runs on the patched RTL; the others read the view
eco1-checks: eco1-view
	@status=0; \
	for check in $(ECO1_CHECKS); do \
		if [ $$check = xcheck ]; then extra='RTL_FILES=$(ECO1_RTL)'; else extra=; fi; \
		$(MAKE) --no-print-directory $$check BUILD=$(ECO1_VIEW) "$$extra" || { echo "$$check failed on ECO 1"; status=1; }; \
	done; \
	exit $$status

# The view's final database and GDS are marked old, so that make never
# reaches back into the base's stages from them. Views older than the ECO's
# final database are therefore removed first, since make would keep them.
eco1-handoff: eco1-view
	@mkdir -p $(ECO1_BUILD)/handoff
	find $(ECO1_BUILD)/handoff -maxdepth 1 -type f ! -newer $(ECO1_BUILD)/final.odb -delete
	$(MAKE) --no-print-directory handoff BUILD=$(ECO1_VIEW) HANDOFF_DIR=$(ECO1_BUILD)/handoff \
		-o $(ECO1_VIEW)/flow/final.odb -o $(ECO1_VIEW)/flow/final.gds

eco1-views: eco1-view
	$(MAKE) --no-print-directory views BUILD=$(ECO1_VIEW) HANDOFF_DIR=$(ECO1_BUILD)/handoff VIEWS_DIR=$(CURDIR)/views/eco1

# placement picture with the ECO's cells marked
eco1-picture:
	@$(call flow_reads,$(ECO1_BUILD)/final.def)
	$(PYTHON) eco/eco1_picture.py $(ECO1_BUILD)/final.def runs/pictures/eco1.png 800
