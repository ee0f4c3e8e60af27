# expect: has no pin
# Template: scripts/eco_reject_cases.py fills the names in braces from the base DEF.
break {connected_cell} NO_SUCH_PIN
