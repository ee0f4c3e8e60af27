# PORT BUDGETS ON THE BUILT TREE
# The constraints are read again, so that each port delay counts from the mean
# clock arrival at the registers instead of the ideal clock edge.
set ::clock_tree_built 1
read_sdc $::env(ENGINE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE
report_clock_latency -digits 3
report_clock_skew -digits 3
report_clock_skew -hold -digits 3

# REPAIR
# Hold at the banks' write inputs takes about a nanosecond of buffers each,
# which the pair channels hold beside the write registers.
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Repair buffers the nets at the tile pins afresh, so their buffers are set
# beside the pins again.
source [file join [file dirname [info script]] tile_cells.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
