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
export SDC_FILE = $(ENGINE_ROOT)/constraints/engine_func.sdc

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(ENGINE_FLOW)/outline.tcl
export MAKE_TRACKS = $(ENGINE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(ENGINE_FLOW)/layers.tcl
export POST_FLOORPLAN_TCL = $(ENGINE_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(ENGINE_FLOW)/regions.tcl
export PDN_TCL = $(ENGINE_FLOW)/grid.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)/tile_antennas.tcl
