# PORT BUDGETS ON THE BUILT TREE
# The constraints are read again, so that each port delay counts from the mean
# clock arrival at the registers instead of the ideal clock edge.
set ::clock_tree_built 1
read_sdc $::env(ENGINE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TILES AND BANKS
source [file join [file dirname [info script]] tile_clock.tcl]
source [file join [file dirname [info script]] bank_clock.tcl]
source [file join [file dirname [info script]] bank_hold.tcl]

# TREE
report_clock_latency -digits 3
report_clock_skew -digits 3
report_clock_skew -hold -digits 3

# REPAIR
source [file join [file dirname [info script]] bank_hold_keep.tcl]
::bank_checks off
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# REPAIR ON GLOBAL ROUTES
# The long runs around the banks are far longer than their placement estimate.
# Their slew, load and setup repairs are made here on global routes, so that the
# buffers they need can be set beside the tile pins before the route step,
# whose own repair then has little left to do.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Repair buffers the nets at the tile pins afresh, so their buffers are set
# beside the pins again.
source [file join [file dirname [info script]] tile_cells.tcl]
::bank_checks on
detailed_placement
check_placement -verbose
global_route -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
