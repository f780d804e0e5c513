export DESIGN_NAME = pmu_tile
export DESIGN_NICKNAME = pmu_tile
export PLATFORM = asap7

TILE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(TILE_FLOW_DIR)/../..)
COMMON_FLOW_DIR := $(PROJECT_DIR)/flow/common

# constraints
# the flow drops SDC_FILE after synthesis, so the hooks read TILE_SDC
export SDC_FILE = $(PROJECT_DIR)/constraints/pmu_tile.sdc
export TILE_SDC = $(SDC_FILE)
export SDC_MODE = flow

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# wire values, with clock nets taken as routed on M5
export LAYER_PARASITICS_FILE = $(COMMON_FLOW_DIR)/clock_rc.tcl

include $(TILE_FLOW_DIR)/floorplan.mk
include $(TILE_FLOW_DIR)/place.mk
include $(TILE_FLOW_DIR)/cts.mk
include $(TILE_FLOW_DIR)/route.mk
