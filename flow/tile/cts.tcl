# PORT BUDGETS ON THE BUILT TREE
# The constraints are read again, so that each port delay counts from the mean
# clock arrival at the registers instead of the ideal clock edge.
set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing -setup_margin $::env(TILE_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TREE
report_clock_latency -digits 3
report_clock_skew -digits 3
report_clock_skew -hold -digits 3
