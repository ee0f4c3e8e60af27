# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Metal1 rails and Metal5 straps both run horizontally, so a strap lies over
# every rail: pitch of two rows, centred on the rails. The straps are the
# tile's supply pins. They end at the core, because straps drawn out to the die
# left pdngen unable to repair the rails next to the pins. They are kept under
# 1.4 um wide, because a wider Metal5 wire needs two cuts in each Via4 and the
# split stacks below have one.
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5 -starts_with GROUND
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal5 -width 1.2 -pitch 7.56 -offset 0

# A few upright Metal4 straps join the Metal5 straps of each net, so that each
# supply is one piece inside the tile and not only once the engine joins the pins.
add_pdn_stripe -grid tile -layer Metal4 -width 1.0 -pitch 90.0 -offset 40.0

# Parallel layers overlap along the whole row, so the via stacks are split
# into single cuts every 20 um, which leaves Metal2 to Metal4 open between them.
add_pdn_connect -grid tile -layers {Metal1 Metal5} -split_cuts {Metal2 20 Metal3 20 Metal4 20}

# The rails meet the Metal4 straps too, or pdngen takes the whole core for a
# channel between them that it cannot repair.
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
