# tbc_bank layout flow settings. The common part is here, and each stage has
# a file of its own.

export DESIGN_NAME     = tbc_bank
export DESIGN_NICKNAME = tbc_bank
export PLATFORM        = asap7

BANK_FLOW_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_COMMON_DIR := $(abspath $(BANK_FLOW_DIR)/../common)
export BANK_FLOW_DIR FLOW_COMMON_DIR

# Fixed thread count, so that runs repeat
export NUM_CORES = 4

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

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

include $(BANK_FLOW_DIR)/floorplan.mk
include $(BANK_FLOW_DIR)/place.mk
