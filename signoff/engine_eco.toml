include = ["signoff/engine.limits.toml", "signoff/engine_common.toml"]
name = "engine-eco"
design = "$eco_build/design.json"

# A metal-only ECO on release 1.2's routed engine: its design is the patched
# copy of the RTL, its netlist that copy's synthesis, its layout the ECO
# stage's. The ECO may change Metal1 to Metal3: the tie cells' pins are on
# Metal1 and signals start on Metal2, and the revision trial's new wire must
# step over another bit's Metal2 wire on Metal3. Every layer above is held.
[vars]
tile_views = "build/tile/views"
eco_build = "build/engine_eco"
base = "build/engine"

[files]
synth = "$eco_build/synth/mce_engine.v"
def = "$eco_build/results/ihp-sg13g2/engine/base/6_final.def"
gds = "$eco_build/results/ihp-sg13g2/engine/base/6_final.gds"

[frozen]
start = "$base/results/ihp-sg13g2/engine/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# TARGETS
# No cell added, resized or moved, and no more nets rerouted than the ECO
# file touches. A tie cell that the ECO leaves with no connection drops out
# of the netlist and counts as removed, though it stays in the layout, which
# base_layers holds; the revision trial leaves one.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4
