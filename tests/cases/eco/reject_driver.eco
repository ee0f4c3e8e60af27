# expect: is already driven by
# Template: scripts/eco_reject_cases.py fills the names in braces from the base DEF.
break {driver_cell} {driver_pin}
make {driver_cell} {driver_pin} {driven_net}
