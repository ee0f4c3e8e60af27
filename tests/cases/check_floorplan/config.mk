export DESIGN_NAME = mce_tile
export CORE_UTILIZATION = 70
export CORE_ASPECT_RATIO = 2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SCAN_CHAINS = 4
