PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
export DESIGN_NAME = mce_tile
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(PROJECT_DIR)/build/tile
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/mce_tile.v
export SDC_FILE = $(PROJECT_DIR)/constraints/tile_flow.sdc
export CORNERS = slow fast
export NUM_CORES = 8

# FLOORPLAN
# The core is sized on the synthesized cells, before the scan flops swell them.
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 2
export CORE_MARGIN = 4
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/tile/floorplan.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/tile/fastroute.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/tile/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/tile/pdn_spines.tcl

# PLACEMENT
export PLACE_DENSITY = 0.70
export SCAN_CHAINS = 4
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/tile/place.tcl

# CLOCK TREE
# IHP's fanout limit of 8 binds the tree too. Timing is repaired after the
# tree in the hook, once the port delays follow the clock arrival.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/tile/cts.tcl
export TILE_FLOW_SDC = $(PROJECT_DIR)/constraints/tile_flow.sdc
export HOLD_SLACK_MARGIN = 0.1
# Repair after the tree aims past the +0.5 ns setup target, because the
# flow's estimate read 0.03 ns more slack than sign-off on run T06.
export TILE_SETUP_MARGIN = 0.6

# ROUTING AND FILL
# Decap cells break the kit's rule M1.b, so the rows get plain fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# FINAL REPORT
# Every Metal5 strap and spine is a pin, fed in the engine by its own
# TopMetal1 crossings. Drop is left to sign-off, which feeds every pin.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
