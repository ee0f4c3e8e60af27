# expect: declared net eco_floating has no driver
# Template: scripts/eco_reject_cases.py fills the names in braces from the base DEF.
net eco_floating
break {spare_cell} {spare_input}
make {spare_cell} {spare_input} eco_floating
