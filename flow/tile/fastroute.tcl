# GLOBAL ROUTING
# 30% of each layer is held back from the global router, which leaves the
# detailed router room for pin access on the crowded lower layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
