# outline
export PRE_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/outline.tcl
export TILE_UTILIZATION = 68
# cell area of the routed tile over that of the scan netlist
export TILE_GROWTH = 1.08
export TILE_ASPECT = 1.3
export TILE_MARGIN = 1.08
# the die area limit of the specification (um2)
export TILE_DIE_AREA_MAX = 10400

# pins, notch, groups and scan flops
export FOOTPRINT_TCL = $(TILE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/floorplan.tcl

# power grid
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# fences: free rows along the south edge, lane rows, west channels, east strip
# and the gap between the halves
export TILE_SOUTH_ROWS = 4
export TILE_LANE_ROWS = 8
export TILE_CHANNEL = 1.62
export TILE_SOUTH_EAST_CHANNEL = 0.54
export TILE_EAST_STRIP = 0.54
export TILE_HALF_GAP = 0.54
export TILE_RING_UTILIZATION = 65
