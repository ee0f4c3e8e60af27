# expect: the name {net_in_use} is already in use
# Template: scripts/eco_reject_cases.py fills the names in braces from the base DEF.
net {net_in_use}
make {spare_cell} {spare_output} {net_in_use}
