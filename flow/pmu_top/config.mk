export DESIGN_NAME = pmu_top
export DESIGN_NICKNAME = pmu_top
export PLATFORM = asap7

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

# constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/pmu_top.sdc
export SDC_MODE = flow

# libraries, with the tile's views and the record sram
TILE_LEF ?= $(PROJECT_DIR)/build/pmu_tile/abstract/pmu_tile.lef
TILE_SLOW_LIB ?= $(PROJECT_DIR)/build/pmu_tile/abstract/pmu_tile_slow.lib
TILE_FAST_LIB ?= $(PROJECT_DIR)/build/pmu_tile/abstract/pmu_tile_fast.lib
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(TILE_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# die
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export TILE_CHANNEL_WIDTH = 10.8
export LANE_STRIP_WIDTH = 4.32
export COLUMN_UTILIZATION = 50
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

# tiles, srams and pins
# the macro placer then finds every macro placed, and with no halo it puts no
# soft blockage over the channels
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl

# power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/resize.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
