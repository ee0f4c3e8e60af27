PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
export DESIGN_NAME = mce_tile
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(PROJECT_DIR)/build/tile
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/mce_tile.v
export SDC_FILE = $(PROJECT_DIR)/constraints/tile_flow.sdc
export CORNERS = slow fast
export NUM_CORES = 4

# FLOORPLAN
# The core is sized on the synthesized cells, before the scan flops swell them.
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 2
export CORE_MARGIN = 4
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/tile/floorplan.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/tile/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.70
export SCAN_CHAINS = 4
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
