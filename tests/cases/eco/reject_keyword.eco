# expect: cannot parse
# Template: scripts/eco_reject_cases.py fills the names in braces from the base DEF.
connect {connected_cell} {connected_pin} {other_net}
