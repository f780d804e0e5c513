# Behind the tree the port budgets count from a reference register, so the
# constraints are read again before timing is repaired.
set ::clock_tree_built 1
source $::env(TILE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
