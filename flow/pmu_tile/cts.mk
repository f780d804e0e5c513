# the constraints are read again behind the tree, where the port budgets
# take their reference register, and timing is repaired there
export POST_CTS_TCL = $(TILE_FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
