# ORFS design configuration for pms on asap7

PMS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PMS_FLOW := $(PMS_ROOT)/flow

export DESIGN_NAME = pms
export DESIGN_NICKNAME = pms
export PLATFORM = asap7

# Sources
# The file list comes from design.json, so the flow and the benches read the same RTL.
PMS_VERILOG_FILES ?= $(shell cd $(PMS_ROOT) && $(PMS_FLOW)/rtl_files.py)
export VERILOG_FILES = $(PMS_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PMS_ROOT)/constraints/pms_flow.sdc
export PMS_SDC_FILE = $(SDC_FILE)

# Memories
PMS_MACROS = fakeram7_256x34 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(PMS_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(PMS_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Synthesis
# Hierarchy is kept down to the smallest wrappers, so the constraints and the
# floorplan can find the synchronisers, the bridge registers and each channel
# by instance name.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Signal routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Run
export SKIP_REPORT_METRICS = 1
export NUM_CORES = 8

# Stage settings
include $(PMS_FLOW)/floorplan.mk
include $(PMS_FLOW)/place.mk
include $(PMS_FLOW)/cts.mk
include $(PMS_FLOW)/route.mk
include $(PMS_FLOW)/final.mk
