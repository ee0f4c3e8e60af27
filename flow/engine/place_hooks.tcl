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
