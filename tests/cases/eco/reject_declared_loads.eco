# expect: declared net eco_unread has no load
# Template: scripts/eco_reject_cases.py fills the names in braces from the base DEF.
net eco_unread
make {spare_cell} {spare_output} eco_unread
