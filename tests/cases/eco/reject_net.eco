# expect: no net named
# Template: scripts/eco_reject_cases.py fills the names in braces from the base DEF.
break {connected_cell} {connected_pin}
make {connected_cell} {connected_pin} no_such_net
