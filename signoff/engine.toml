include = ["signoff/engine.limits.toml", "signoff/engine_common.toml"]
design = "designs/engine.json"

[vars]
tile_views = "build/tile/views"
build = "build/engine"

[files]
synth = "$build/synth/mce_engine.v"
def = "$build/results/ihp-sg13g2/engine/base/6_final.def"
gds = "$build/results/ihp-sg13g2/engine/base/6_final.gds"
