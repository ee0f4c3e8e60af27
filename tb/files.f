rtl/mce_pkg.sv
rtl/mce_clock_gate.sv
rtl/mce_reset_sync.sv
rtl/mce_sync.sv
rtl/mce_xorshift.sv
rtl/mce_neglog_rom.sv
rtl/mce_tile_csa.sv
rtl/mce_tile_lane.sv
rtl/mce_tile_rows.sv
rtl/mce_tile_tables.sv
rtl/mce_tile.sv
rtl/mce_exchange.sv
rtl/mce_bank.sv
rtl/mce_sched.sv
rtl/mce_net.sv
rtl/mce_revision.sv
rtl/mce_host.sv
rtl/mce_apb.sv
rtl/mce_engine.sv
tb/cells/sg13g2_slgcp_1.v
tb/cells/sg13g2_tiehi.v
tb/cells/sg13g2_tielo.v
tb/mce_tb.sv
