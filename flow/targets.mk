# Targets of the specification that the sign-off command does not measure,
# judged on the final database. Included by the top Makefile.

TARGETS_BUILD ?= $(abspath $(BUILD))/targets
TARGETS_RUN = $(FLOW_TIMEOUT) $(FLOW_CHECK) scripts/check_targets.tcl

.PHONY: check-targets check-targets-bad

check-targets: $(FLOW_BUILD)/final.odb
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

check-targets-bad: $(FLOW_BUILD)/final.odb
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
