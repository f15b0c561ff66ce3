# ECO 1 (release 1.3) on the final database of release 1.2. The patch is
# applied to a copy of the design under $(ECO1_BUILD)/src, and its sign-off
# configuration reads the copy through $(ECO1_BUILD)/design.json.

ECO1_BUILD := $(abspath $(BUILD))/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCH := eco/eco1.patch
ECO1_TREE := rtl model models tb tests formal constraints flow doc design.json
ECO1_CONFIG := signoff/$(TOP)_eco1.toml

.PHONY: eco1-src eco1-synth eco1-bench eco1-function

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

$(ECO1_BUILD)/synth.v: $(ECO1_BUILD)/design.json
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
