# Arguments: output folder, then the RTL files in order
set out [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out

# LIBRARY
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/lef/sg13g2_tech.lef
read_lef -library $kit/lef/sg13g2_stdcell.lef
set_thread_count 4

# Plain flops with a clear only, so that every one swaps for sg13g2_sdfrbpq_1 after
# the floorplan. Latches, three-state drivers and delay cells stay out of the logic.
set_dont_use {
  sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*
}

# DESIGN
read_rtl -top mce_tile $sources
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Each lane is built as a block of its own, which placed 0.4 ns better than a
# flat build of the whole tile.
set_keep_hierarchy mce_tile_lane
link_design mce_tile

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/tile_flow.sdc

# SYNTHESIS
synthesize -effort medium -stages $out/stages

# RESULTS
write_netlist -flat $out/mce_tile.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
