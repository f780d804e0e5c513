# timing-driven global placement, with room for routes
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/port_ties.tcl
# Every repair of slew aims 10% below the 250 ps limit. Sign-off read
# 258.5 ps on a net that the flow's own timing held at the limit.
export SLEW_MARGIN = 10
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/resize.tcl

# scan chains, stitched by location once the flops have their places, then
# the revision's tie cells and the spare cells
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/after_global_place.tcl
export SCAN_CHAINS = 16
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R A Y
export SCAN_LOCKUP_LATCH = DLLx1_ASAP7_75t_R
# the tile's own chains, for the table of the top's
export SCAN_TILE_TABLE ?= $(PROJECT_DIR)/build/pmu_tile/final/scan_chains.tsv

# spare cells: every register within 22 um of a cluster, full clusters of
# 14 cells where 48 registers or more stand within that reach and reach
# clusters of 6 cells elsewhere, at least 1% of the top's own cells, and
# two more full clusters each at the AHB slave and the AXI writer
export SPARE_SHARE = 0.01
export SPARE_CLUSTERS_MIN = 18
export SPARE_REACH = 22
export SPARE_FULL_REGISTERS = 48
export SPARE_CLOCK = clk
export SPARE_DENSE = u_ahb_slave 2 u_axi_writer 2
