# Targets of the specification that the sign-off command does not measure,
# judged on the final database. Included by the top Makefile.

TARGETS_BUILD ?= $(abspath $(BUILD))/targets
TARGETS_RUN = $(FLOW_TIMEOUT) $(FLOW_CHECK) scripts/check_targets.tcl

.PHONY: check-targets check-targets-bad

check-targets:
	@$(call flow_reads,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef)
	@mkdir -p $(TARGETS_BUILD)
	@status=0; \
	TARGETS_DB=$(FLOW_BUILD)/final.odb TARGETS_PARASITICS=$(FLOW_BUILD)/final.spef \
		$(TARGETS_RUN) > $(TARGETS_BUILD)/check_targets.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|check_targets:)' $(TARGETS_BUILD)/check_targets.log; \
	grep -q '^check_targets: 0 failed' $(TARGETS_BUILD)/check_targets.log || status=1; \
	exit $$status

# Each broken copy must fail its own item, which must pass on the final
# database itself, or the rejection shows nothing.
TARGETS_BAD := $(TARGETS_BUILD)/bad-inputs

check-targets-bad:
	@$(call flow_reads,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef)
	@mkdir -p $(TARGETS_BAD)
	@TARGETS_DB=$(FLOW_BUILD)/final.odb TARGETS_PARASITICS=$(FLOW_BUILD)/final.spef \
		$(TARGETS_RUN) > $(TARGETS_BAD)/unbroken.log 2>&1 || true
	@grep -q '^check_targets: ' $(TARGETS_BAD)/unbroken.log || \
		{ echo "the check did not finish on the final database, see $(TARGETS_BAD)/unbroken.log"; exit 1; }
	@status=0; \
	for case in "slvt slvt_share" "port_clock port_register_skew/"; do \
		set -- $$case; \
		TARGETS_BREAK=$$1 TARGETS_BREAK_TO=$(TARGETS_BAD)/$$1.odb TARGETS_DB=$(FLOW_BUILD)/final.odb \
			$(TARGETS_RUN) > $(TARGETS_BAD)/break_$$1.log 2>&1 || \
			{ echo "NOT REJECTED: $$1, the broken copy was not written"; status=1; continue; }; \
		TARGETS_DB=$(TARGETS_BAD)/$$1.odb TARGETS_PARASITICS=$(FLOW_BUILD)/final.spef \
			$(TARGETS_RUN) > $(TARGETS_BAD)/$$1.log 2>&1; \
		if [ $$? -ne 1 ] || ! grep -q "^FAIL $$2" $(TARGETS_BAD)/$$1.log; then \
			echo "NOT REJECTED: $$1"; status=1; \
		elif grep -q "^FAIL $$2" $(TARGETS_BAD)/unbroken.log; then \
			echo "NOT SHOWN: $$1, $$2 fails on the final database too"; status=1; \
		else \
			echo "rejected as expected: $$1"; grep "^FAIL $$2" $(TARGETS_BAD)/$$1.log; \
		fi; \
	done; \
	exit $$status

# check-unit loop at the slow corner
LOOP_BUILD ?= $(abspath $(BUILD))/loop
LOOP_RUN = $(FLOW_TIMEOUT) $(FLOW_CHECK) scripts/check_unit_loop.tcl

.PHONY: check-unit-loop check-unit-loop-bad

check-unit-loop:
	@$(call flow_reads,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef)
	@mkdir -p $(LOOP_BUILD)
	@status=0; \
	LOOP_OUT=$(LOOP_BUILD) $(LOOP_RUN) > $(LOOP_BUILD)/check_unit_loop.log 2>&1 || status=1; \
	sed -n '/^\(constraint\|loaded\|PASS\|FAIL\) /,$$p' $(LOOP_BUILD)/check_unit_loop.log; \
	grep -q '^check_unit_loop: 0 failed' $(LOOP_BUILD)/check_unit_loop.log || status=1; \
	exit $$status

# Each broken input must fail its own item, which passes on the final
# database itself.
LOOP_BAD := $(LOOP_BUILD)/bad-inputs

check-unit-loop-bad:
	@$(call flow_reads,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef)
	@mkdir -p $(LOOP_BAD)
	@LOOP_OUT=$(LOOP_BAD) $(LOOP_RUN) > $(LOOP_BAD)/unbroken.log 2>&1 || true
	@grep -q '^check_unit_loop: ' $(LOOP_BAD)/unbroken.log || \
		{ echo "the check did not finish on the final database, see $(LOOP_BAD)/unbroken.log"; exit 1; }
	@sdc=constraints/carnedd_rec_func.sdc; \
	{ cat $$sdc; echo 'set_false_path -from [get_cells {u_decoder.g_row[9].u_check.*}]'; } > $(LOOP_BAD)/false_path.sdc; \
	{ cat $$sdc; echo 'set_multicycle_path 2 -setup -from [get_cells {u_decoder.g_row[5].u_check.*}]'; } > $(LOOP_BAD)/multicycle.sdc; \
	{ cat $$sdc; echo 'set_disable_timing [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins {u_decoder.g_row[3].u_check.min1[0]$$_DFF_P_/D}]] -filter "direction == output"]]'; } > $(LOOP_BAD)/disabled.sdc; \
	{ cat $$sdc; echo 'set_clock_uncertainty -setup 700 [get_clocks core_clk]'; } > $(LOOP_BAD)/uncertainty.sdc
	@LOOP_BREAK=unit LOOP_BREAK_TO=$(LOOP_BAD)/unit.odb LOOP_DB=$(FLOW_BUILD)/final.odb \
		$(LOOP_RUN) > $(LOOP_BAD)/break_unit.log 2>&1 || { echo "the broken copy was not written"; exit 1; }
	@status=0; \
	for case in "false_path.sdc final.odb loop_paths" "multicycle.sdc final.odb no_exception" \
		"disabled.sdc final.odb no_disabled_arc" "uncertainty.sdc final.odb loop_slack" "- unit.odb check_units"; do \
		set -- $$case; \
		sdc=$(abspath constraints/carnedd_rec_func.sdc); [ $$1 = - ] || sdc=$(LOOP_BAD)/$$1; \
		database=$(FLOW_BUILD)/$$2; [ $$2 = final.odb ] || database=$(LOOP_BAD)/$$2; \
		LOOP_SDC=$$sdc LOOP_DB=$$database LOOP_OUT=$(LOOP_BAD) $(LOOP_RUN) > $(LOOP_BAD)/$$3.log 2>&1; \
		if [ $$? -ne 1 ] || ! grep -q "^FAIL $$3 " $(LOOP_BAD)/$$3.log; then \
			echo "NOT REJECTED: $$3"; status=1; \
		elif grep -q "^FAIL $$3 " $(LOOP_BAD)/unbroken.log; then \
			echo "NOT SHOWN: $$3 fails on the final database too"; status=1; \
		else \
			echo "rejected as expected: $$3"; grep "^FAIL $$3 " $(LOOP_BAD)/$$3.log | cut -c1-240; \
		fi; \
	done; \
	exit $$status

# hold buffers by the endpoint that they serve, at the fast corner
# The worst hold is read first at every corner and mode, each in a session
# of its own. The classification then searches one path for each of about
# 6,000 buffers, which takes 10 to 25 minutes on four threads, so the run
# gets an hour. It fails when a reading is missing or lacks parasitics, or
# when the scan input buffers, all hold buffers or the standard cells exceed
# their targets, which the script holds.
HOLD_BUILD ?= $(abspath $(BUILD))/hold-buffers
HOLD_CORNER ?= fast
HOLD_CELL_LIMIT ?= 64000
HOLD_RUN = HOLD_CORNER=$(HOLD_CORNER) HOLD_MARGINS="$(CTS_HOLD_MARGIN) $(GRT_HOLD_MARGIN) $(ECO_HOLD_MARGIN)" \
	HOLD_CELL_LIMIT=$(HOLD_CELL_LIMIT) timeout 3600 $(FLOW_CHECK) scripts/hold_buffers.tcl

.PHONY: hold-buffers hold-buffers-bad

hold-buffers:
	@$(call flow_reads,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/cts.odb)
	@mkdir -p $(HOLD_BUILD)
	@status=0; \
	HOLD_OUT=$(HOLD_BUILD) $(HOLD_RUN) > $(HOLD_BUILD)/hold_buffers_$(HOLD_CORNER).log 2>&1 || status=1; \
	sed -n '/^hold[ _]buffers/,$$p' $(HOLD_BUILD)/hold_buffers_$(HOLD_CORNER).log | grep -v '^\['; \
	grep -q '^hold_buffers: worst hold slack ' $(HOLD_BUILD)/hold_buffers_$(HOLD_CORNER).log || status=1; \
	grep -q '^hold_buffers: [0-9]* buffers classified' $(HOLD_BUILD)/hold_buffers_$(HOLD_CORNER).log || status=1; \
	grep -q '^hold_buffers: 0 failed' $(HOLD_BUILD)/hold_buffers_$(HOLD_CORNER).log || status=1; \
	exit $$status

# A corner whose SPEF is missing, or leaves nets out, must fail its reading,
# which passes on the final parasitics. These runs stop after the readings.
HOLD_BAD := $(HOLD_BUILD)/bad-inputs

hold-buffers-bad:
	@$(call flow_reads,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/cts.odb)
	@mkdir -p $(HOLD_BAD)/unbroken $(HOLD_BAD)/missing $(HOLD_BAD)/partial
	@HOLD_READINGS_ONLY=1 HOLD_OUT=$(HOLD_BAD)/unbroken $(HOLD_RUN) > $(HOLD_BAD)/unbroken.log 2>&1 || \
		{ echo "the readings did not pass on the final parasitics, see $(HOLD_BAD)/unbroken.log"; exit 1; }
	@awk '/^\*D_NET/ && ++nets > 20000 {exit} {print}' $(FLOW_BUILD)/final.spef > $(HOLD_BAD)/partial.spef
	@status=0; \
	for case in "missing HOLD_SPEF_SLOW=$(HOLD_BAD)/none.spef HOLD_SPEF_SLOW" \
		"partial HOLD_SPEF_TYPICAL=$(HOLD_BAD)/partial.spef parasitics_typical_"; do \
		set -- $$case; \
		env HOLD_READINGS_ONLY=1 HOLD_OUT=$(HOLD_BAD)/$$1 $$2 $(HOLD_RUN) > $(HOLD_BAD)/$$1.log 2>&1; \
		if [ $$? -ne 1 ] || ! grep -q "FAIL $$3" $(HOLD_BAD)/$$1.log; then \
			echo "NOT REJECTED: $$1"; status=1; \
		elif grep -q "FAIL $$3" $(HOLD_BAD)/unbroken.log; then \
			echo "NOT SHOWN: $$1, $$3 fails on the final parasitics too"; status=1; \
		else \
			echo "rejected as expected: $$1"; grep "FAIL $$3" $(HOLD_BAD)/$$1.log; \
		fi; \
	done; \
	exit $$status

# standard cells by unit, synthesized and routed
UNITS_BUILD ?= $(abspath $(BUILD))/units

.PHONY: unit-cells

unit-cells:
	@$(call flow_reads,$(FLOW_BUILD)/synth.v $(FLOW_BUILD)/final.v)
	@mkdir -p $(UNITS_BUILD)
	$(PYTHON) scripts/unit_cells.py $(FLOW_BUILD)/synth.v
	$(PYTHON) scripts/unit_cells.py --map $(UNITS_BUILD)/final_units.csv $(FLOW_BUILD)/final.v

.PHONY: shift-wire pictures

# shift hops of the final database: distance and routed wire
shift-wire:
	@$(call flow_reads,$(FLOW_BUILD)/final.odb)
	@mkdir -p $(FLOW_LOGS)
	@status=0; \
	SHIFT_DB=$(FLOW_BUILD)/final.odb $(FLOW_TIMEOUT) $(FLOW_OPENROAD) -python -no_init -exit \
		scripts/shift_wire.py > $(FLOW_LOGS)/shift_wire.log 2>&1 || status=1; \
	grep -v '^\(OpenROAD\|Features\|This program\|Components\)' $(FLOW_LOGS)/shift_wire.log; \
	exit $$status

# layout pictures of the final database by unit, placed and routed
PICTURES_DIR ?= runs/pictures

pictures:
	@$(call flow_reads,$(FLOW_BUILD)/final.def)
	@mkdir -p $(PICTURES_DIR)
	$(PYTHON) scripts/layout_picture.py $(FLOW_BUILD)/final.def $(PICTURES_DIR)/placement.png 800 placement
	$(PYTHON) scripts/layout_picture.py $(FLOW_BUILD)/final.def $(PICTURES_DIR)/routed.png 900 routed
