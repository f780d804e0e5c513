# timing-driven global placement, with room for routes
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# the fences run at 70 to 73% and the channels below that
export PLACE_DENSITY = 0.74

# scan chains, stitched by location once the flops have their places, then
# the spare cells
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/after_global_place.tcl
export SCAN_CHAINS = 8
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R A Y
# scan_out shows the last flop of its chain in functional mode, so each chain
# ends on a counter flop, which the group's reset stage clears
export SCAN_END_FLOPS = *.u_counter.*

# spare cells: full clusters of 14 cells, 1% of the placed cells, every
# register within 22 um of one
export SPARE_SHARE = 0.01
export SPARE_CLUSTERS_MIN = 22
export SPARE_REACH = 22
export SPARE_FULL_REGISTERS = 48
export SPARE_CLOCK = clk
