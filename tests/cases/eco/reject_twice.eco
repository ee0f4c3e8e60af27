# expect: is not connected
# Template: scripts/eco_reject_cases.py fills the names in braces from the base DEF.
break {connected_cell} {connected_pin}
break {connected_cell} {connected_pin}
