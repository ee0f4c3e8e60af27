# expect: {tie_cell} is left without a connection
# Template: scripts/eco_reject_cases.py fills the names in braces from the base DEF.
break {tie_cell} {tie_output}
