# FUNCTIONAL CONSTRAINTS
source constraints/engine_func.sdc

# TEST PORTS
# scan_en and test_mode stay free in the layout flow, so that placement and
# repair see the functional paths and the shift paths in one session. The scan
# ports keep their functional budgets, which are tighter than those of shift.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# scan_en settles long before the edge that follows it in either mode, so its
# buffer tree across the die is bounded to two periods and not held to one.
set_max_delay 15.0 -from [get_ports scan_en]
# Hold is not checked on scan_en, which is held still around each capture.
set_false_path -hold -from [get_ports scan_en]

# test_mode only bypasses the reset synchronizers and is held still in both
# modes, so its paths are not timed here.
set_false_path -from [get_ports test_mode]
