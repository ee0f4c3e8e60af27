# ROUTING LAYERS
# Signals stay on Metal2 to Metal5 (Metal1 only inside cells); TopMetal1 carries the supply.
set_routing_layers -signal Metal2-Metal5

# Capacity kept back for detailed routing. Cells fill a sixth of the core, so
# Metal2 and Metal3 keep less back than in a full block.
set_global_routing_layer_adjustment Metal2-Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
