# ENGINE FLOW
# Trial builds set ENGINE_BUILD=build/engine_NAME with ENGINE_SPINE_UM,
# ENGINE_CHANNEL_UM or ENGINE_TILE_STRIP_UM, which the floorplan scripts read.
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
$(shell mkdir -p $(ENGINE_TILE_VIEWS); for view in $(ENGINE_TILE_NAMES) mce_tile.gds; do \
  test ! -f $(ENGINE_TILE_SOURCE)/$$view || cmp -s $(ENGINE_TILE_SOURCE)/$$view $(ENGINE_TILE_VIEWS)/$$view \
  || cp $(ENGINE_TILE_SOURCE)/$$view $(ENGINE_TILE_VIEWS)/$$view; done)

# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and
# -max_sink_slew keeps the register pins sharp. CTS_ARGS replaces the flow's own
# options, so the cluster size of the fanout limit is given again. At a bound
# of 0.15 ns the builder kept all of it back for routing (CTS-0911) and left
# 198 ps of skew in its own tree (run W1); at 0.08 ns it left 83 ps (W2), and
# the routed engine's registers spread over 0.188 ns against 0.276.
ENGINE_CTS_ARGS := -sink_clustering_size 8 -max_skew 0.08 -max_sink_slew 0.18

ENGINE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ENGINE_CONFIG) \
  WORK_HOME=$(abspath $(ENGINE_BUILD)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=4 \
  ENGINE_TILE_VIEWS=$(abspath $(ENGINE_TILE_VIEWS)) CTS_ARGS="$(ENGINE_CTS_ARGS)" \
  PRE_FLOORPLAN_TCL=$(CURDIR)/tools/engine_floorplan.tcl \
  -o $(abspath $(ENGINE_RESULTS))/1_2_yosys.v -o $(abspath $(ENGINE_RESULTS))/1_2_yosys.sdc

ENGINE_RTL := rtl/mce_pkg.sv rtl/mce_clock_gate.sv rtl/mce_reset_sync.sv rtl/mce_sync.sv \
  rtl/mce_xorshift.sv rtl/mce_neglog_rom.sv rtl/mce_exchange.sv rtl/mce_bank.sv rtl/mce_sched.sv \
  rtl/mce_net.sv rtl/mce_revision.sv rtl/mce_host.sv rtl/mce_apb.sv rtl/mce_engine.sv
ENGINE_SDC := constraints/engine_func.sdc
ENGINE_FLOW_SDC := constraints/engine_flow.sdc
ENGINE_HOOKS := $(wildcard flow/engine/*.tcl)

.PHONY: engine-synth engine-floorplan engine-place engine-grt engine-pictures engine-early engine-placeholder \
  engine-cts engine-route engine-final engine-scan-sim engine-scan-sim-bad engine-flat-clock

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

$(ENGINE_RESULTS)/1_2_yosys.sdc: $(ENGINE_FLOW_SDC) $(ENGINE_SDC)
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
  flow/engine/plan.tcl flow/engine/outline.tcl flow/engine/tracks.tcl flow/engine/layers.tcl flow/engine/pins.tcl \
  flow/engine/floorplan_hooks.tcl flow/engine/scan_swap.tcl flow/engine/revision_keep.tcl tools/engine_floorplan.tcl))
$(eval $(call engine-step,2_2_floorplan_macro.odb,$(ENGINE_RESULTS)/2_1_floorplan.odb flow/engine/macros.tcl \
  flow/engine/regions.tcl))
$(eval $(call engine-step,2_3_floorplan_tapcell.odb,$(ENGINE_RESULTS)/2_2_floorplan_macro.odb))
$(eval $(call engine-step,2_4_floorplan_pdn.odb,$(ENGINE_RESULTS)/2_3_floorplan_tapcell.odb flow/engine/grid.tcl))
$(eval $(call engine-step,2_floorplan.odb,$(ENGINE_RESULTS)/2_4_floorplan_pdn.odb))
$(eval $(call engine-step,2_floorplan.sdc,$(ENGINE_RESULTS)/2_1_floorplan.odb))
$(eval $(call engine-step,3_1_place_gp_skip_io.odb,$(ENGINE_RESULTS)/2_floorplan.odb $(ENGINE_RESULTS)/2_floorplan.sdc))
$(eval $(call engine-step,3_2_place_iop.odb,$(ENGINE_RESULTS)/3_1_place_gp_skip_io.odb))
$(eval $(call engine-step,3_3_place_gp.odb,$(ENGINE_RESULTS)/3_2_place_iop.odb flow/engine/tile_nets_hold.tcl \
  flow/engine/place_hooks.tcl flow/engine/revision_pairs.tcl flow/engine/tile_nets_release.tcl flow/engine/scan_stitch.tcl flow/common/spares.tcl))
$(eval $(call engine-step,3_4_place_resized.odb,$(ENGINE_RESULTS)/3_3_place_gp.odb flow/engine/tile_cells.tcl))
$(eval $(call engine-step,3_5_place_dp.odb,$(ENGINE_RESULTS)/3_4_place_resized.odb))
$(eval $(call engine-step,3_place.odb,$(ENGINE_RESULTS)/3_5_place_dp.odb))
$(eval $(call engine-step,3_place.sdc,$(ENGINE_RESULTS)/2_floorplan.sdc))
$(eval $(call engine-step,4_1_cts.odb,$(ENGINE_RESULTS)/3_place.odb $(ENGINE_RESULTS)/3_place.sdc flow/engine/cts.tcl \
  flow/engine/tile_clock.tcl flow/engine/bank_clock.tcl flow/engine/bank_hold.tcl flow/engine/bank_hold_keep.tcl))
$(eval $(call engine-step,4_cts.odb,$(ENGINE_RESULTS)/4_1_cts.odb))
$(eval $(call engine-step,5_1_grt.odb,$(ENGINE_RESULTS)/4_cts.odb flow/engine/tile_antennas.tcl \
  flow/engine/global_route_hooks.tcl flow/engine/bank_hold_keep.tcl flow/engine/repair_refresh.tcl))
$(eval $(call engine-step,5_2_route.odb,$(ENGINE_RESULTS)/5_1_grt.odb flow/engine/route_closure.tcl flow/engine/revision_pairs.tcl))
$(eval $(call engine-step,5_3_fillcell.odb,$(ENGINE_RESULTS)/5_2_route.odb))
$(eval $(call engine-step,5_route.odb,$(ENGINE_RESULTS)/5_3_fillcell.odb))
$(eval $(call engine-step,5_route.sdc,$(ENGINE_RESULTS)/5_1_grt.odb))
$(eval $(call engine-step,6_1_fill.odb,$(ENGINE_RESULTS)/5_route.odb $(ENGINE_RESULTS)/5_route.sdc))
$(eval $(call engine-step,6_1_fill.sdc,$(ENGINE_RESULTS)/5_route.sdc))
$(eval $(call engine-step,6_final.sdc,$(ENGINE_RESULTS)/5_route.sdc))

# FINAL DATABASE AND GDS
# The final report writes the database, DEF, netlist and parasitics, and
# KLayout merges the cells', banks' and tiles' GDS into the final one.
$(ENGINE_LOGS)/6_report.log: $(ENGINE_RESULTS)/6_1_fill.odb $(ENGINE_RESULTS)/6_1_fill.sdc $(ENGINE_RESULTS)/6_final.sdc
	$(ENGINE_ORFS) do-6_report

$(ENGINE_RESULTS)/6_final.odb $(ENGINE_RESULTS)/6_final.def $(ENGINE_RESULTS)/6_final.v: $(ENGINE_LOGS)/6_report.log

$(ENGINE_RESULTS)/6_final.gds: $(ENGINE_LOGS)/6_report.log
	$(ENGINE_ORFS) do-gds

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

# SPARE CELLS
# Count, mix, share and reach of the spares in the routed engine, and a
# picture of them; the reaches are those of flow/engine/place_hooks.tcl.
.PHONY: engine-spares
engine-spares: $(ENGINE_RESULTS)/6_final.def scripts/spare_figures.py flow/common/spare_picture.tcl flow/common/cell_view.tcl
	$(PYTHON) scripts/spare_figures.py --def $< --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --synth $(ENGINE_SYNTH)/mce_engine.v --full-reach 350 --small-reach 150 > $(ENGINE_REPORTS)/spares.txt; \
	  status=$$?; cat $(ENGINE_REPORTS)/spares.txt; exit $$status
	mkdir -p $(ENGINE_PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(ENGINE_LEFS)" PICTURE_DEF=$< PICTURE_OUT=$(abspath $(ENGINE_PICTURES))/spares.png \
	  $(OPENROAD) -threads 4 -no_init flow/common/spare_picture.tcl > $(ENGINE_LOGS)/spare_picture.log 2>&1
	test -s $(ENGINE_PICTURES)/spares.png

# TARGETS
engine-floorplan: $(ENGINE_RESULTS)/2_floorplan.odb
engine-place: $(ENGINE_RESULTS)/3_place.odb $(ENGINE_RESULTS)/3_place.sdc
engine-grt: $(ENGINE_REPORTS)/route_figures.tsv
engine-pictures: $(ENGINE_PICTURES)/layout.png $(ENGINE_REPORTS)/route_figures.tsv
engine-cts: $(ENGINE_RESULTS)/4_cts.odb
engine-route: $(ENGINE_RESULTS)/5_route.odb $(ENGINE_RESULTS)/5_route.sdc
engine-final: $(ENGINE_RESULTS)/6_final.gds $(ENGINE_RESULTS)/6_final.def

# SCAN SHIFT
# The routed engine with the tile's routed netlist in each tile, cells from the
# kit's Liberty and the banks' own model. A chain's length is its engine flops
# and the two tile chains it passes.
ENGINE_SCAN := $(ENGINE_BUILD)/scan_sim
ENGINE_TILE_NETLIST ?= build/tile/results/ihp-sg13g2/mce_tile/base/6_final.v
ENGINE_TILE_CHAINS ?= build/tile/reports/ihp-sg13g2/mce_tile/base/scan_chains.rpt
ENGINE_CHAINS := $(ENGINE_REPORTS)/scan_chains.rpt
ENGINE_SCAN_LENGTHS = $(shell awk 'FNR == NR { tile[$$2] = $$4; next } FNR > 1 { \
  printf "+length%d=%d ", $$1, $$6 + ($$3 == "-" ? 0 : tile[$$4] + tile[$$5]) }' \
  $(ENGINE_TILE_CHAINS) FS='\t' $(ENGINE_CHAINS))
ENGINE_SCAN_SOURCES := scripts/engine_scan_tb.sv scripts/scan_shift_cells.v $(ENGINE_SCAN)/cells.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(ENGINE_TILE_NETLIST)

$(ENGINE_SCAN)/cells.v: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	mkdir -p $(ENGINE_SCAN)
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(ENGINE_SCAN)/cells.log 2>&1

engine-scan-sim: $(ENGINE_RESULTS)/6_final.v $(ENGINE_SCAN)/cells.v scripts/engine_scan_tb.sv
	poppy sim --top engine_scan_tb --seed 1 --threads 4 --build-threads 4 -nospecify -DFUNCTIONAL $(ENGINE_SCAN_LENGTHS) $(ENGINE_SCAN_SOURCES) $< \
	  > $(ENGINE_SCAN)/sim.log 2>&1; status=$$?; grep '^SCAN' $(ENGINE_SCAN)/sim.log; exit $$status

# The same run must fail on a netlist whose chain 0 has its first and last
# engine flops' scan inputs swapped.
engine-scan-sim-bad: $(ENGINE_RESULTS)/6_final.v $(ENGINE_SCAN)/cells.v scripts/engine_scan_tb.sv
	python3 scripts/scan_swap_pair.py $< $$(awk -F'\t' '$$1 == 0 { gsub(/\\/, ""); print $$7, $$8 }' $(ENGINE_CHAINS)) \
	  $(ENGINE_SCAN)/swapped.v
	poppy sim --top engine_scan_tb --seed 1 --threads 4 --build-threads 4 -nospecify -DFUNCTIONAL $(ENGINE_SCAN_LENGTHS) $(ENGINE_SCAN_SOURCES) \
	  $(ENGINE_SCAN)/swapped.v > $(ENGINE_SCAN)/sim_bad.log 2>&1; \
	  status=$$?; grep '^SCAN' $(ENGINE_SCAN)/sim_bad.log; \
	  if [ $$status -eq 0 ]; then echo "the scan shift passed a broken chain"; exit 1; fi
	grep -q '^SCAN FAIL' $(ENGINE_SCAN)/sim_bad.log || { echo "the broken chain did not reach the check"; exit 1; }
	echo "the scan shift failed on the broken chain as expected"

# FLAT CLOCK ARRIVAL
# Insertion delay and skew over the engine's and the tiles' registers, with the
# tiles' routed netlists and parasitics, at each corner.
ENGINE_TILE_SPEF ?= build/tile/results/ihp-sg13g2/mce_tile/base/6_final.spef

$(ENGINE_REPORTS)/flat_clock_%.tsv: $(ENGINE_RESULTS)/6_final.v flow/engine/flat_clock.tcl
	FLAT_CORNER=$* FLAT_OUT=$@ FLAT_TILE_NETLIST=$(ENGINE_TILE_NETLIST) FLAT_TILE_SPEF=$(ENGINE_TILE_SPEF) \
	  FLAT_ENGINE_NETLIST=$(ENGINE_RESULTS)/6_final.v FLAT_ENGINE_SPEF=$(ENGINE_RESULTS)/6_final.spef FLOW_HOME=$(FLOW_HOME) \
	  $(LAYPNR) -threads 4 -exit -no_init flow/engine/flat_clock.tcl > $(ENGINE_LOGS)/flat_clock_$*.log 2>&1
	$(PYTHON) flow/engine/clock_figures.py $@

engine-flat-clock: $(ENGINE_REPORTS)/flat_clock_slow.tsv $(ENGINE_REPORTS)/flat_clock_fast.tsv

# EARLY SIGN-OFF
# Constraints, exceptions and placement of the globally placed engine, timed
# against the tile views that the layout used.
engine-early: $(ENGINE_RESULTS)/3_3_place_gp.def
	signoff run signoff/engine.toml --early $< -D tile_views=$(ENGINE_TILE_VIEWS)

# REPAIR BUFFERS: WHICH STILL SERVE
# Each kind of repair and tile pin buffer is taken out of the global route
# step's database in a session of the flow's own, and the flow's repairs are
# run again; scripts/repair_audit.tcl says what each figure is.
ENGINE_AUDIT_KINDS := none rebuffer load_slew fanout tile_pin_buffer
.PHONY: engine-repair-audit
engine-repair-audit: $(addprefix $(ENGINE_REPORTS)/repair_audit_,$(addsuffix .txt,$(ENGINE_AUDIT_KINDS)))
	cat $^

$(ENGINE_REPORTS)/repair_audit_%.txt: $(ENGINE_RESULTS)/5_1_grt.odb scripts/repair_audit.tcl
	RA_KIND=$* RA_OUT=$(abspath $@) $(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/repair_audit.tcl \
	  RUN_LOG_NAME_STEM=repair_audit_$* > /dev/null
	test -s $@

# OVERFLOW BY REGION
# The global route step's first and last congestion reports split by region,
# with the nets and cells under each overflowing edge and the spine's cuts.
.PHONY: engine-overflow
$(ENGINE_REPORTS)/overflow/overflow_split.txt: $(ENGINE_RESULTS)/5_1_grt.odb scripts/overflow_split.py
	ROUTER=$(LAYPNR) $(PYTHON) scripts/overflow_split.py $(ENGINE_BUILD) $(ENGINE_REPORTS)/overflow > /dev/null

engine-overflow: $(ENGINE_REPORTS)/overflow/overflow_split.txt
	cat $<
