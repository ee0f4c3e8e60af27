# expect: cannot parse
# Template: scripts/eco_reject_cases.py fills the names in braces from the base DEF.
make {connected_cell} {connected_pin}
