export DESIGN_NAME     = ring_fetcher
export DESIGN_NICKNAME = ring_fetcher
export PLATFORM        = asap7

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR PROJECT_DIR

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# corners and threshold flavours
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT   = RVT LVT SLVT

# constraints
export SDC_FILE               = $(FLOW_DIR)/constraints/flow.sdc
export FLOW_SDC               = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1142

include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
