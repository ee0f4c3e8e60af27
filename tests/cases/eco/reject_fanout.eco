# expect: would drive {loads_above_limit} loads, above the fanout limit of {fanout_limit}
# Template: scripts/eco_reject_cases.py fills the names in braces from the base DEF.
break {spare_cell} {spare_input}
make {spare_cell} {spare_input} {net_at_fanout_limit}
