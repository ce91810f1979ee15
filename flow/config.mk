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
# SLVT is loaded for the clock trunk and the regional trees only, and every
# SLVT cell is on the don't-use list (flow/flow.mk), so synthesis and repair
# map to LVT and RVT as before.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# -noabc drops only the generic abc -fast at the end of Yosys's synth script.
# The flow's own abc pass still maps every module onto the LVT and RVT cells
# with the speed script at 1,000 ps, after the Kogge-Stone carry map and
# dfflibmap, so the generic pass would only be mapped over again.
# The empty ADDER_MAP_FILE skips extract_fa and the kit's adder map, which
# would freeze the full and half adders of the multipliers and prefix adders
# as FAx1 and HAxp5 before abc. The kit has one size of each, HAxp5 is on the
# platform's don't-use list, and abc can't restructure cells already mapped.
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
