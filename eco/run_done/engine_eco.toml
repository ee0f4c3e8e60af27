# Record of release 1.2.1 (commit 53535cc): revision 1 signed off as a metal-only
# ECO on release 1.2. It runs from that commit, where the ECO is built; from
# release 1.3 on, revision 1 is in the RTL and this file is not run.
include = ["signoff/engine.limits.toml", "signoff/engine_common.toml"]
name = "engine-eco"
design = "$eco_build/design.json"

# Revision 1 as a metal-only ECO on release 1.2's routed engine: STATUS gains
# RUN_DONE and ID reads revision 1. The design is the patched copy of the RTL
# and bench, the netlist that copy's synthesis, the layout the ECO stage's.
[vars]
tile_views = "build/tile/views"
eco_build = "build/engine_eco"
base = "build/engine"

[files]
synth = "$eco_build/synth/mce_engine.v"
def = "$eco_build/results/ihp-sg13g2/engine/base/6_final.def"
gds = "$eco_build/results/ihp-sg13g2/engine/base/6_final.gds"

# FROZEN
# The ECO draws on Metal1 to Metal3 with Via1 and Via2: cell pins are on
# Metal1 and the new wires need both routing directions above it. Every
# layer above is held. The RUN_DONE register is a spare flop that joins a
# leaf of the core_clk tree, so the tree gains exactly that sink.
[frozen]
start = "$base/results/ihp-sg13g2/engine/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_f01_sdfrbpq_1"]
reason = "spare_f01_sdfrbpq_1 becomes the RUN_DONE register, a new sink of clknet_leaf_101_core_clk"

# TARGETS
# No cell added, removed, moved or resized: every tie cell keeps a net. The
# nets rerouted are at most those that the ECO file touches or declares.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 27
