# ORFS settings for synthesis of the top; flow/run.py adds the RTL file
# list, the SDC, the thread count and DONT_USE_CELLS on make's command line.

export DESIGN_NAME = hj_top
export PLATFORM = asap7

# The slices, as the abstract and timing views of the placed slice
SLICE_VIEWS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../build/hj_slice)
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/hj_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/hj_slice_slow.lib
export SYNTH_BLACKBOXES = hj_slice

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/hj_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/hj_slice_fast.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 943.3
