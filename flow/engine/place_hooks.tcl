# PLACEMENT REGIONS
# The pair channel regions steer global placement alone. Repair, tree and hold
# buffers join no group, and the legalizer keeps them out of every region, so
# that a channel's clock and hold buffers would land beyond its banks. The
# regions go once the registers stand in their channels.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# TILE NETS, THEN SCAN CHAINS
source [file join [file dirname [info script]] tile_nets_release.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# SPARE CELLS
# The mix follows the engine's synthesized cells: a scan flop with reset as
# every register has, the clock gate, the commonest complex gates (AOI22,
# OAI21, XNOR2) and two-input gates and inverters at drives 1 and 2. Small
# clusters lie within 150 um of every logic cell. Full clusters within 300 um
# took 3.2% of the logic cells, so they lie within 350 um (doc/floorplan.rst).
set ::spare_full {{
  sg13g2_sdfrbpq_1 sg13g2_slgcp_1 sg13g2_a22oi_1 sg13g2_o21ai_1 sg13g2_xnor2_1
  sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_antennanp
}}
set ::spare_small {
  {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1}
  {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2}
}
set ::spare_full_reach_um 350
set ::spare_small_reach_um 150
source [file join [file dirname [info script]] .. common spares.tcl]


# REVISION CELLS
# Of each revision bit's tie cells, global placement put the one that drives
# the bit's load beside its load; the other starts beside it, and the route
# step's closure fixes the pairs.
source [file join [file dirname [info script]] revision_pairs.tcl]
foreach pair [revision_pairs $block] {
  lassign $pair inst twin
  lassign [$inst getLocation] x y
  $twin setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  $twin setPlacementStatus PLACED
}
