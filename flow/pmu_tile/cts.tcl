# Behind the tree the port budgets count from a reference register, so the
# constraints are read again before timing is repaired.
set ::clock_tree_built 1
source $::env(TILE_SDC)
estimate_parasitics -placement
repair_timing_helper

# Cells on paths with slack are sized down or moved to a higher threshold
# voltage, within the repairs' setup margin, so that the cells of the split
# accumulators and the drain select fit the tile's utilization band.
repair_timing -recover_power 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement -verbose
