# tbc_bank layout flow settings. The common part is here, and each stage has
# a file of its own.

export DESIGN_NAME     = tbc_bank
export DESIGN_NICKNAME = tbc_bank
export PLATFORM        = asap7

BANK_FLOW_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_COMMON_DIR := $(abspath $(BANK_FLOW_DIR)/../common)
export BANK_FLOW_DIR FLOW_COMMON_DIR

# Fixed thread count, so that runs repeat
export NUM_CORES = 8

# Slow corner and threshold voltages. RVT comes first, so taps, ties and
# fill are RVT.
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT

# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The platform sets
# this list with a plain assignment after the design's, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib

# Timing corners of the layout steps: repair at the slow corner for setup
# and at the fast one for hold. The SRAMs have one view, which both take.
# The typical list serves the bank's timing views.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Tool options beyond OpenROAD's, which are kept with the tools
include $(BANK_FLOW_DIR)/../../tools/layout.mk

include $(BANK_FLOW_DIR)/floorplan.mk
include $(BANK_FLOW_DIR)/place.mk
include $(BANK_FLOW_DIR)/cts.mk
include $(BANK_FLOW_DIR)/global_route.mk
include $(BANK_FLOW_DIR)/route.mk
include $(BANK_FLOW_DIR)/finish.mk
