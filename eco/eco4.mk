# ECO 4 (release 1.6): frame pairing after a one-beat frame of a dropped
# pair, and FRAME_CYCLES of the first key frame. ECO 1's patch, ECO 3's and
# then eco/eco4.patch are applied to a copy of the design under
# $(ECO4_BUILD)/src. Its layout is a new run of the whole flow on that copy,
# in $(ECO4_BUILD)/flow.

ECO4_BUILD := $(abspath $(BUILD))/eco4
ECO4_SRC := $(ECO4_BUILD)/src
ECO4_PATCHES := $(ECO1_PATCH) eco/eco3.patch eco/eco4.patch
ECO4_CONFIG := signoff/$(TOP)_eco4.toml

.PHONY: eco4-src eco4-bench eco4-function

# patched copy
$(ECO4_BUILD)/design.json: $(ECO4_PATCHES) eco/design_paths.py $(ECO1_TREE_FILES)
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)
	cp -r $(ECO1_TREE) $(ECO4_SRC)
	find $(ECO4_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO4_PATCHES); do \
		patch -s -d $(ECO4_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) eco/design_paths.py $(ECO4_SRC)/design.json $(BUILD)/eco4/src > $@.new
	mv $@.new $@

eco4-src: $(ECO4_BUILD)/design.json

eco4-bench: $(ECO4_BUILD)/design.json
	signoff run $(ECO4_CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff-eco4-bench

eco4-function: $(ECO4_BUILD)/design.json
	signoff run $(ECO4_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD)/signoff-eco4-function

# layout
# The whole flow, the hand-off and the own checks run as for the base, with
# the build folder $(BUILD)/eco4 and the patched copy's RTL. The patches
# change no file of the RTL list, so the copy's list is the root's.
ECO4_RTL_FILES := $(addprefix $(BUILD)/eco4/src/,$(RTL_FILES))
ECO4_MAKE = $(MAKE) --no-print-directory BUILD=$(BUILD)/eco4 SIGNOFF_CONFIG=$(ECO4_CONFIG) RTL_FILES="$(ECO4_RTL_FILES)"
ECO4_FLOW_TARGETS := synth floorplan place cts global-route route eco final gds handoff checksums views early \
	flow-ci-checks check-floorplan flow-ci-bad-inputs scan-sim scan-sim-bad check-targets check-targets-bad \
	check-unit-loop check-unit-loop-bad hold-buffers hold-buffers-bad chain-ends hold-margins clock-report \
	xcheck xcheck-bad pictures

.PHONY: $(addprefix eco4-,$(ECO4_FLOW_TARGETS))

define eco4_flow_rule
eco4-$(1): $(ECO4_BUILD)/design.json
	+$(ECO4_MAKE) $(1)
endef
$(foreach target,$(ECO4_FLOW_TARGETS),$(eval $(call eco4_flow_rule,$(target))))
