# die
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export TILE_CHANNEL_WIDTH = 10.8
export LANE_STRIP_WIDTH = 4.32
export COLUMN_UTILIZATION = 50
# growth of the top's own cell area from the synthesis netlist to the routed
# layout, with scan, repairs, the tree and hold buffers; the column holds
# this much, and the lane and channel buffers stand outside it
export TOP_GROWTH = 1.5
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

# scan flops in place of the plain ones
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl

# tiles, srams, pins and soft blockages over the channels
# the macro placer then finds every macro placed, and with no halo it adds no
# blockage of its own
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl

# power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
# M7 straps, VDD and VSS in each pitch, their centres counted from the core's
# west edge (um); the srams are placed between them
export TOP_M7_OFFSET = 1.2
export TOP_M7_WIDTH = 0.544
export TOP_M7_SPACING = 0.806
export TOP_M7_PITCH = 2.7
# west edge of the tile array against the M7 straps, past the core's edge
# and the straps' offset, modulo their pitch (um), as in release 1.0
export TOP_TILE_STRAP_PHASE = 0.204

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
