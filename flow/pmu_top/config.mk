export DESIGN_NAME = pmu_top
export DESIGN_NICKNAME = pmu_top
export PLATFORM = asap7

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
export COMMON_FLOW_DIR = $(PROJECT_DIR)/flow/common

# constraints
# the flow drops SDC_FILE after synthesis, so the hooks read TOP_SDC
export SDC_FILE = $(PROJECT_DIR)/constraints/pmu_top.sdc
export TOP_SDC = $(SDC_FILE)
export SDC_MODE = flow

# libraries, with the tile's views and the record sram
TILE_LEF ?= $(PROJECT_DIR)/build/pmu_tile/abstract/pmu_tile.lef
TILE_SLOW_LIB ?= $(PROJECT_DIR)/build/pmu_tile/abstract/pmu_tile_slow.lib
TILE_FAST_LIB ?= $(PROJECT_DIR)/build/pmu_tile/abstract/pmu_tile_fast.lib
TILE_GDS ?= $(PROJECT_DIR)/build/pmu_tile/final/pmu_tile.gds
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(TILE_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# the tile's layout is merged into the GDS, and the srams have none
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# wire values, with clock nets taken as routed on M5
export LAYER_PARASITICS_FILE = $(COMMON_FLOW_DIR)/clock_rc.tcl

include $(TOP_FLOW_DIR)/floorplan.mk
include $(TOP_FLOW_DIR)/place.mk
include $(TOP_FLOW_DIR)/cts.mk
include $(TOP_FLOW_DIR)/route.mk
