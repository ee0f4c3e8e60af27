# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Metal1 rails and Metal5 straps both run horizontally, so a strap lies over
# every rail: pitch of two rows, centred on the rails. The straps end at the
# core here; flow/tile/pdn_spines.tcl then draws them out into the die margin
# to their spines. They are kept under 1.4 um wide, because a wider Metal5
# wire needs two cuts in each Via4 and the split stacks below have one.
define_pdn_grid -name tile -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal5 -width 1.2 -pitch 7.56 -offset 0

# Parallel layers overlap along the whole row, so the via stacks are split
# into single cuts every 20 um, which leaves Metal2 to Metal4 open between them.
add_pdn_connect -grid tile -layers {Metal1 Metal5} -split_cuts {Metal2 20 Metal3 20 Metal4 20}
