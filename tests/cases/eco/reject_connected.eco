# expect: is already on net
# Template: scripts/eco_reject_cases.py fills the names in braces from the base DEF.
make {connected_cell} {connected_pin} {other_net}
