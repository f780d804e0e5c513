# global route: repair on its parasitics, then route only what moved
export SKIP_INCREMENTAL_REPAIR = 0

# filler cells in every row, no metal fill
export USE_FILL = 0

# grid layers' resistance for the final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_rc.tcl
