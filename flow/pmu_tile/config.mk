export DESIGN_NAME = pmu_tile
export DESIGN_NICKNAME = pmu_tile
export PLATFORM = asap7

TILE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(TILE_FLOW_DIR)/../..)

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

include $(TILE_FLOW_DIR)/floorplan.mk
include $(TILE_FLOW_DIR)/place.mk
include $(TILE_FLOW_DIR)/cts.mk
