# The tree is built of LVT cells, as in the tile, which keeps its insertion
# delay and with it the spread under the derates low. The bound on skew
# leaves the tiles most of the specification's skew over their counter flops.
# The upper half of the tree's levels gets the wide rule, not the nets into
# the tiles: beside the column, the gcell at tile 0's clock pin holds one
# wide track only.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
	BUFx16f_ASAP7_75t_L INVx4_ASAP7_75t_L INVx8_ASAP7_75t_L INVx11_ASAP7_75t_L INVx13_ASAP7_75t_L
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -max_skew 30 -apply_ndr half

# srams off the clock net ahead of the tree, on buffers beside its leaves after it
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_pre.tcl
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L

# tile clock pins brought to the top's mean arrival less the tile's insertion
# delay, to within about half a buffer's delay (ps)
export TILE_CLOCK_MATCH = 10
export TILE_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
# slew at a tile pin, at SS on the placement's estimate, up to which a late
# pin's leaf may take its input from further up the tree (ps)
export TILE_CLOCK_SLEW = 60

# the constraints are read again behind the tree, where the port budgets
# take their reference register, and timing is repaired there
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# margins kept by every repair from here on, for the extraction at sign-off (ps)
export SETUP_SLACK_MARGIN = 16
export HOLD_SLACK_MARGIN = 16

# port registers brought to the mean arrival at SS, to within about half a
# buffer's delay (ps)
export PORT_REGISTERS_TCL = $(TOP_FLOW_DIR)/port_registers.tcl
export PORT_CLOCK_MATCH = 8
export PORT_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
