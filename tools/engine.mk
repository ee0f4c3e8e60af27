# ENGINE FLOW
# Trial builds set ENGINE_BUILD=build/engine_NAME with ENGINE_SPINE_UM or
# ENGINE_CHANNEL_UM, which the floorplan scripts read.
ENGINE_BUILD ?= build/engine
ENGINE_CONFIG := $(CURDIR)/flow/engine/config.mk
ENGINE_SYNTH := $(ENGINE_BUILD)/synth
ENGINE_RESULTS := $(ENGINE_BUILD)/results/ihp-sg13g2/engine/base
ENGINE_LOGS := $(ENGINE_BUILD)/logs/ihp-sg13g2/engine/base
ENGINE_REPORTS := $(ENGINE_BUILD)/reports/ihp-sg13g2/engine/base
ENGINE_PICTURES := $(ENGINE_BUILD)/pictures
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)
PYTHON ?= python3

# TILE VIEWS
# The tile's own views once its flow has written them, else a stand-in with the
# planned outline and the tile's ports. The flow reads a copy that is refreshed
# only when a view changes, so that a tile run in progress never hands the
# engine a half-written view.
ENGINE_PLACEHOLDER := build/engine_placeholder
ENGINE_TILE_SOURCE ?= $(if $(wildcard build/tile/views/mce_tile.lef),build/tile/views,$(ENGINE_PLACEHOLDER))
ENGINE_TILE_VIEWS := $(ENGINE_BUILD)/tile_views
ENGINE_TILE_NAMES := mce_tile.lef mce_tile_slow.lib mce_tile_typ.lib mce_tile_fast.lib
ENGINE_TILE_FILES := $(addprefix $(ENGINE_TILE_VIEWS)/,$(ENGINE_TILE_NAMES))

$(addprefix $(ENGINE_PLACEHOLDER)/,$(ENGINE_TILE_NAMES)) &: flow/engine/tile_abstract.tcl
	tclsh flow/engine/tile_abstract.tcl $(ENGINE_PLACEHOLDER)

ifeq ($(ENGINE_TILE_SOURCE),$(ENGINE_PLACEHOLDER))
  $(shell test -f $(ENGINE_PLACEHOLDER)/mce_tile.lef || tclsh flow/engine/tile_abstract.tcl $(ENGINE_PLACEHOLDER))
endif
$(shell mkdir -p $(ENGINE_TILE_VIEWS); for view in $(ENGINE_TILE_NAMES); do \
  cmp -s $(ENGINE_TILE_SOURCE)/$$view $(ENGINE_TILE_VIEWS)/$$view || cp $(ENGINE_TILE_SOURCE)/$$view $(ENGINE_TILE_VIEWS)/$$view; done)

ENGINE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ENGINE_CONFIG) \
  WORK_HOME=$(abspath $(ENGINE_BUILD)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=4 \
  ENGINE_TILE_VIEWS=$(abspath $(ENGINE_TILE_VIEWS)) \
  -o $(abspath $(ENGINE_RESULTS))/1_2_yosys.v -o $(abspath $(ENGINE_RESULTS))/1_2_yosys.sdc

ENGINE_RTL := rtl/mce_pkg.sv rtl/mce_clock_gate.sv rtl/mce_reset_sync.sv rtl/mce_sync.sv \
  rtl/mce_xorshift.sv rtl/mce_neglog_rom.sv rtl/mce_exchange.sv rtl/mce_bank.sv rtl/mce_sched.sv \
  rtl/mce_net.sv rtl/mce_host.sv rtl/mce_apb.sv rtl/mce_engine.sv
ENGINE_SDC := constraints/engine_func.sdc
ENGINE_HOOKS := $(wildcard flow/engine/*.tcl)

.PHONY: engine-synth engine-floorplan engine-place engine-grt engine-pictures engine-early engine-placeholder

engine-placeholder: $(ENGINE_PLACEHOLDER)/mce_tile.lef

# SYNTHESIS
# The tile's Liberty makes each tile a black box, and the banks come from the
# kit's view. Registers keep their names and complements for the checks
# against the RTL.
define ENGINE_SYNTH_SCRIPT
set out [lindex $$argv 0]
set tile_lib [lindex $$argv 1]
set sources [lrange $$argv 2 end]

set kit $$::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $$tile_lib
read_lef -tech $$kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set_thread_count 4

set_dont_use {
  sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*
}

read_rtl -top mce_engine $$sources
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
link_design mce_engine

read_sdc -read_dir /opt/signoff constraints/engine_func.sdc

synthesize -effort medium -stages $$out/stages

write_netlist -flat $$out/mce_engine.v
write_register_record -flat $$out/registers.tsv
report_results > $$out/results.rpt
report_cell_usage > $$out/cells.rpt
report_checks -path_count 20 > $$out/paths.rpt
endef
export ENGINE_SYNTH_SCRIPT

engine-synth: $(ENGINE_SYNTH)/mce_engine.v

$(ENGINE_SYNTH)/mce_engine.v: $(ENGINE_RTL) $(ENGINE_SDC) $(ENGINE_TILE_FILES) tools/engine.mk
	mkdir -p $(ENGINE_SYNTH)
	printf '%s\n' "$$ENGINE_SYNTH_SCRIPT" > $(ENGINE_SYNTH)/synth.tcl
	gatesyn --run-record $(ENGINE_SYNTH)/run.json $(ENGINE_SYNTH)/synth.tcl $(ENGINE_SYNTH) \
	  $(ENGINE_TILE_VIEWS)/mce_tile_slow.lib $(ENGINE_RTL) \
	  > $(ENGINE_SYNTH)/synth.log 2>&1 || { tail -20 $(ENGINE_SYNTH)/synth.log; false; }
	grep -E 'FLOW-040|FLOW-046' $(ENGINE_SYNTH)/synth.log

$(ENGINE_RESULTS)/1_2_yosys.v: $(ENGINE_SYNTH)/mce_engine.v
	mkdir -p $(ENGINE_RESULTS)
	cp $< $@

$(ENGINE_RESULTS)/1_2_yosys.sdc: $(ENGINE_SDC)
	mkdir -p $(ENGINE_RESULTS)
	cp $< $@

# LAYOUT STEPS
# $(1) step, $(2) prerequisites besides the step before
define engine-step
$(ENGINE_RESULTS)/$(1): $(2)
	$(ENGINE_ORFS) do-$(basename $(1))$(if $(filter %.sdc,$(1)),.sdc)
endef

$(eval $(call engine-step,1_synth.odb,$(ENGINE_RESULTS)/1_2_yosys.v $(ENGINE_RESULTS)/1_2_yosys.sdc $(ENGINE_TILE_FILES)))
$(eval $(call engine-step,2_1_floorplan.odb,$(ENGINE_RESULTS)/1_synth.odb $(ENGINE_CONFIG) \
  flow/engine/plan.tcl flow/engine/outline.tcl flow/engine/tracks.tcl flow/engine/layers.tcl flow/engine/pins.tcl))
$(eval $(call engine-step,2_2_floorplan_macro.odb,$(ENGINE_RESULTS)/2_1_floorplan.odb flow/engine/macros.tcl \
  flow/engine/regions.tcl))
$(eval $(call engine-step,2_3_floorplan_tapcell.odb,$(ENGINE_RESULTS)/2_2_floorplan_macro.odb))
$(eval $(call engine-step,2_4_floorplan_pdn.odb,$(ENGINE_RESULTS)/2_3_floorplan_tapcell.odb flow/engine/grid.tcl))
$(eval $(call engine-step,2_floorplan.odb,$(ENGINE_RESULTS)/2_4_floorplan_pdn.odb))
$(eval $(call engine-step,2_floorplan.sdc,$(ENGINE_RESULTS)/2_1_floorplan.odb))
$(eval $(call engine-step,3_1_place_gp_skip_io.odb,$(ENGINE_RESULTS)/2_floorplan.odb $(ENGINE_RESULTS)/2_floorplan.sdc))
$(eval $(call engine-step,3_2_place_iop.odb,$(ENGINE_RESULTS)/3_1_place_gp_skip_io.odb))
$(eval $(call engine-step,3_3_place_gp.odb,$(ENGINE_RESULTS)/3_2_place_iop.odb))
$(eval $(call engine-step,3_4_place_resized.odb,$(ENGINE_RESULTS)/3_3_place_gp.odb))
$(eval $(call engine-step,3_5_place_dp.odb,$(ENGINE_RESULTS)/3_4_place_resized.odb))
$(eval $(call engine-step,3_place.odb,$(ENGINE_RESULTS)/3_5_place_dp.odb))
$(eval $(call engine-step,3_place.sdc,$(ENGINE_RESULTS)/2_floorplan.sdc))

# DEF AND NETLIST OF A STEP
$(ENGINE_RESULTS)/%.def $(ENGINE_RESULTS)/%.v: $(ENGINE_RESULTS)/%.odb
	EXPORT_ODB=$< EXPORT_DEF=$(ENGINE_RESULTS)/$*.def EXPORT_NETLIST=$(ENGINE_RESULTS)/$*.v \
	  $(LAYPNR) -exit -no_init flow/common/export.tcl > $(ENGINE_LOGS)/$*_export.log 2>&1

# GLOBAL ROUTE
# Diodes at the tile pins, then the global route of the placed design, its
# timing on routed estimates and the figures of the spine and pair channels.
$(ENGINE_RESULTS)/grt.def $(ENGINE_RESULTS)/route.guide &: $(ENGINE_RESULTS)/3_place.odb \
  $(ENGINE_RESULTS)/3_place.sdc flow/engine/global_route.tcl flow/engine/tile_antennas.tcl
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/engine/global_route.tcl RUN_LOG_NAME_STEM=grt > /dev/null
	grep -E '^Total |GRT-9012|tile_antennas|^placed:|^routed:' $(ENGINE_LOGS)/grt.log

$(ENGINE_REPORTS)/route_figures.tsv: $(ENGINE_RESULTS)/route.guide flow/engine/route_figures.py
	$(PYTHON) flow/engine/route_figures.py $(ENGINE_RESULTS)/route.guide $(ENGINE_RESULTS)/route_regions.json \
	  $(ENGINE_REPORTS)/congestion.rpt $(ENGINE_REPORTS) > /dev/null
	mkdir -p $(ENGINE_PICTURES)
	cp $(ENGINE_REPORTS)/congestion.png $(ENGINE_PICTURES)/congestion.png
	cat $@

# PICTURES
# laypnr draws none, so the open router's viewer draws the routed DEF.
ENGINE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(abspath $(ENGINE_TILE_VIEWS))/mce_tile.lef

$(ENGINE_PICTURES)/layout.png: $(ENGINE_RESULTS)/grt.def flow/engine/pictures.tcl
	mkdir -p $(ENGINE_PICTURES)
	PICTURE_LEFS="$(ENGINE_LEFS)" PICTURE_DEF=$(ENGINE_RESULTS)/grt.def PICTURE_DIR=$(abspath $(ENGINE_PICTURES)) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/engine/pictures.tcl \
	  > $(ENGINE_LOGS)/pictures.log 2>&1

# TARGETS
engine-floorplan: $(ENGINE_RESULTS)/2_floorplan.odb
engine-place: $(ENGINE_RESULTS)/3_place.odb $(ENGINE_RESULTS)/3_place.sdc
engine-grt: $(ENGINE_REPORTS)/route_figures.tsv
engine-pictures: $(ENGINE_PICTURES)/layout.png $(ENGINE_REPORTS)/route_figures.tsv

# EARLY SIGN-OFF
# Constraints, exceptions and placement of the globally placed engine, timed
# against the tile views that the layout used.
engine-early: $(ENGINE_RESULTS)/3_3_place_gp.def
	signoff run signoff/engine.toml --early $< -D tile_views=$(ENGINE_TILE_VIEWS)
