# OpenROAD-flow-scripts design configuration, used for synthesis only.
# flow.mk passes VERILOG_FILES, WORK_HOME, NUM_CORES and DONT_USE_CELLS on
# the command line.

export PLATFORM = asap7
export DESIGN_NAME = carnedd_rec
export DESIGN_NICKNAME = carnedd_rec

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export SDC_FILE = $(PROJECT_ROOT)/constraints/carnedd_rec_func.sdc

# libraries
# LVT comes first and gives the flops, ties, buffers and the clock gates'
# ICG; SLVT is allowed for repair.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# SRAM macros
export ADDITIONAL_LEFS = \
	$(PLATFORM_HOME)/asap7/lef/fakeram_256x128.lef \
	$(PLATFORM_HOME)/asap7/lef/fakeram7_64x256.lef \
	$(PLATFORM_HOME)/asap7/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = \
	$(PLATFORM_HOME)/asap7/lib/NLDM/fakeram_256x128.lib \
	$(PLATFORM_HOME)/asap7/lib/NLDM/fakeram7_64x256.lib \
	$(PLATFORM_HOME)/asap7/lib/NLDM/fakeram7_256x32.lib

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc

# The stock map builds adders from FAx1 and HAxp5, which are slow at the
# slow corner, so adders are left to ABC.
export ADDER_MAP_FILE =
