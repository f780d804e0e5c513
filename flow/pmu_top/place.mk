# timing-driven global placement, with room for routes
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/port_ties.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/resize.tcl

# scan chains, stitched by location once the flops have their places
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 16
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R A Y
export SCAN_LOCKUP_LATCH = DLLx1_ASAP7_75t_R
# the tile's own chains, for the table of the top's
export SCAN_TILE_TABLE ?= $(PROJECT_DIR)/build/pmu_tile/final/scan_chains.tsv
