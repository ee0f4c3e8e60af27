export DESIGN_NAME = mce_engine
export DESIGN_NICKNAME = engine
export PLATFORM = ihp-sg13g2

ENGINE_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
ENGINE_ROOT := $(abspath $(ENGINE_FLOW)/../..)

# VIEWS
# The make include hands over a copy of the tile's views in ENGINE_TILE_VIEWS.
ENGINE_TILE_VIEWS ?= $(ENGINE_ROOT)/build/tile/views
BANK = RM_IHPSG13_2P_256x32_c2_bm_bist
BANK_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS = $(BANK_VIEWS)/lef/$(BANK).lef $(ENGINE_TILE_VIEWS)/mce_tile.lef
export ADDITIONAL_SLOW_LIBS = $(BANK_VIEWS)/lib/$(BANK)_slow_1p08V_125C.lib $(ENGINE_TILE_VIEWS)/mce_tile_slow.lib
export ADDITIONAL_TYP_LIBS = $(BANK_VIEWS)/lib/$(BANK)_typ_1p20V_25C.lib $(ENGINE_TILE_VIEWS)/mce_tile_typ.lib
export ADDITIONAL_FAST_LIBS = $(BANK_VIEWS)/lib/$(BANK)_fast_1p32V_m55C.lib $(ENGINE_TILE_VIEWS)/mce_tile_fast.lib
export ADDITIONAL_GDS = $(BANK_VIEWS)/gds/$(BANK).gds $(wildcard $(ENGINE_TILE_VIEWS)/mce_tile.gds)
export CORNERS = slow fast

# CONSTRAINTS
# The flow's constraints leave scan_en and test_mode free. Sign-off reads the
# functional and the shift mode apart.
export SDC_FILE = $(ENGINE_ROOT)/constraints/engine_flow.sdc
export ENGINE_FLOW_SDC = $(SDC_FILE)

# FLOORPLAN
# The make include runs the outline through its own hook, which adds settings of
# the tool.
export PRE_FLOORPLAN_TCL = $(ENGINE_FLOW)/outline.tcl
export MAKE_TRACKS = $(ENGINE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(ENGINE_FLOW)/layers.tcl
export POST_FLOORPLAN_TCL = $(ENGINE_FLOW)/floorplan_hooks.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(ENGINE_FLOW)/regions.tcl
export PDN_TCL = $(ENGINE_FLOW)/grid.tcl

# WIRES
# Layer values fitted to the sign-off extraction, with its corner factors on
# the capacitance, take the place of the platform's.
export LAYER_PARASITICS_FILE = $(ENGINE_FLOW)/rc.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Margins cover what remains between the estimate on global routes and the
# sign-off extraction (doc/floorplan.rst, Margins).
export SLEW_MARGIN = 25
export CAP_MARGIN = 25
export PRE_GLOBAL_PLACE_TCL = $(ENGINE_FLOW)/tile_nets_hold.tcl
export POST_GLOBAL_PLACE_TCL = $(ENGINE_FLOW)/place_hooks.tcl
export POST_RESIZE_TCL = $(ENGINE_FLOW)/tile_cells.tcl

# CLOCK TREE
# IHP's fanout limit of 8 binds the tree too. Timing is repaired after the
# tree in the hook, once the port delays follow the clock arrival.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ENGINE_FLOW)/cts.tcl
export HOLD_SLACK_MARGIN = 0.15
# The banks' inputs are held by delay cells sized at their own margins, above
# the largest residual that sign-off left on them at each corner against the
# tree step's estimate (doc/floorplan.rst, Margins).
export ENGINE_BANK_HOLD_MARGIN_SLOW = 0.15
export ENGINE_BANK_HOLD_MARGIN_FAST = 0.10

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)/global_route_hooks.tcl
# Repair on global routes aims past zero by the largest residual that sign-off's
# extraction left on the worst paths.
export SETUP_SLACK_MARGIN = 0.35
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export POST_DETAIL_ROUTE_TCL = $(ENGINE_FLOW)/route_closure.tcl

# FILL
# Decap cells break the kit's rule M1.b, so the rows get plain fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
