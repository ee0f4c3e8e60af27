# expect: left with loads and no driver
# Template: scripts/eco_reject_cases.py fills the names in braces from the base DEF.
break {driver_cell} {driver_pin}
