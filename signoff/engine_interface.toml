include = ["signoff/engine.limits.toml", "signoff/engine_common.toml"]
name = "engine-interface"
design = "designs/engine.json"

# The engine of this release against release 1.2's, rebuilt from its commit,
# whose outline, ports and pins the chip top was floorplanned with.
[vars]
tile_views = "build/tile/views"
build = "build/engine"
release = "build/release_1_2/build/engine"

[files]
synth = "$build/synth/mce_engine.v"
def = "$build/results/ihp-sg13g2/engine/base/6_final.def"
gds = "$build/results/ihp-sg13g2/engine/base/6_final.gds"

[frozen]
start = "$release/results/ihp-sg13g2/engine/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
