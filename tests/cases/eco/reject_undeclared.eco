# expect: no net named eco_missing
# Template: scripts/eco_reject_cases.py fills the names in braces from the base DEF.
make {spare_cell} {spare_output} eco_missing
