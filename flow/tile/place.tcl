# SCAN CHAINS
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# SPARE CELLS
# The mix follows the tile's synthesized cells: a scan flop with reset as
# every register has, the clock gate, the commonest complex gates (AOI22,
# OAI21, XNOR2, XOR2) and two-input gates and inverters at drives 1 and 2.
set ::spare_full {{
  sg13g2_sdfrbpq_1 sg13g2_slgcp_1 sg13g2_a22oi_1 sg13g2_o21ai_1 sg13g2_xnor2_1 sg13g2_xor2_1
  sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_antennanp
}}
set ::spare_small {
  {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1}
  {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2}
}
set ::spare_full_reach_um 150
set ::spare_small_reach_um 75
source [file join [file dirname [info script]] .. common spares.tcl]
