[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "mce_tile"
lef = "$tile_views/mce_tile.lef"
gds = "$tile_views/mce_tile.gds"
lib = { slow = "$tile_views/mce_tile_slow.lib", typical = "$tile_views/mce_tile_typ.lib", fast = "$tile_views/mce_tile_fast.lib" }

# PORTS
# Budgets of the ports that the specification leaves open. In shift mode the
# functional ports keep their functional budgets, and the tester has a quarter
# of the shift period on either side of each chain.
[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "apb_clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "*_rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.0]
load_ff = 20

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# APB HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_apb.core_ack_q"]
reason = "request and acknowledge of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write_q", "u_apb.request_address_q", "u_apb.request_wdata_q"]
reason = "held from the request until the acknowledge; taken by a clock gate enabled from the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_rdata_q", "u_apb.core_error_q"]
reason = "held from the acknowledge until the next request; taken only after the acknowledge synchronizer"

# RESETS
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_tile*.core_rst_n"]
modes = ["func"]
reason = "each tile releases the core reset through its own two-flop synchronizer, which the tile's own run checks"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_apb.u_core_reset_sync.meta_q"]
modes = ["func"]
reason = "the APB side sees the core reset as a level through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through a two-flop synchronizer in each domain and each tile, and the APB slave by a second synchronizer after the one on apb_rst_n"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers, and the resets are held inactive while the chains shift"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB address is a byte address whose two low bits are ignored"

# TEST
[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by place after the first placement; the tiles' scan inputs, tied low in the RTL, join the chains"
