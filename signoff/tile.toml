include = "signoff/tile.limits.toml"
design = "designs/tile.json"

[files]
synth = "build/tile/synth/mce_tile.v"
def = "build/tile/results/ihp-sg13g2/mce_tile/base/6_final.def"
gds = "build/tile/results/ihp-sg13g2/mce_tile/base/6_final.gds"

# The tile is tested where it stands, by the engine's testbench, which needs
# the banks' model.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

# PORT BUDGETS
# Each input is driven across the engine by a bank read register or a network
# repeater, taken as sg13g2_buf_4. Each output sees one repeater pin and about
# 100 um of wire, taken as 20 fF. Row inputs leave the tile 2 ns of the cycle,
# results 2.5 ns and every other port 3.5 ns.
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "rd*"
input_ns = [0.0, 5.5]

[[timing.port]]
name = "wr_*"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "de_*"
output_ns = [0.0, 5.0]

# RESET
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "an outside pin, asserted asynchronously and released through the tile's own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer, and the reset is held inactive while the chains shift"

# TEST
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by place after the first placement"
