# The tree is built of LVT cells. Its insertion delay, and with it the spread
# between early and late clock arrival under the 5% derates, is then about a
# quarter lower, which the port paths need for hold.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
	BUFx16f_ASAP7_75t_L INVx4_ASAP7_75t_L INVx8_ASAP7_75t_L INVx11_ASAP7_75t_L INVx13_ASAP7_75t_L
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} $(TILE_CTS_LIMITS)

# fences released ahead of the tree
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/release_fences.tcl

# the constraints are read again behind the tree, where the port budgets
# take their reference register, and timing is repaired there
export POST_CTS_TCL = $(TILE_FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# margins kept by every repair from here on, for the extraction at sign-off
# and for hold in flat timing at the top (ps)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5
