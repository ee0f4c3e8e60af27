# TILE FLOW
# Synthesis by gatesyn, layout by the flow scripts on laypnr, one step a call,
# so that a changed hook or netlist restarts the flow at its own step.
TILE_BUILD ?= build/tile
TILE_CONFIG := $(CURDIR)/flow/tile/config.mk
TILE_SYNTH := $(TILE_BUILD)/synth
TILE_RESULTS := $(TILE_BUILD)/results/ihp-sg13g2/mce_tile/base
TILE_LOGS := $(TILE_BUILD)/logs/ihp-sg13g2/mce_tile/base
TILE_REPORTS := $(TILE_BUILD)/reports/ihp-sg13g2/mce_tile/base
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= $(shell command -v laypnr)
TILE_THREADS := 8

# laypnr's tree builder spends up to a tenth of the period on skew unless
# -max_skew bounds it. CTS_ARGS replaces the flow's own options, so the
# cluster size of the fanout limit is given again. Left to itself on run T06
# the builder kept to buffers alone (CTS-0934), for 0.11 ns more latency and
# 0.4 mW more clock power than T05's tree of buffers and inverters, so both
# families are named.
TILE_CTS_BUFFERS := sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 \
  sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_1
TILE_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.15 \
  -buf_list {$(TILE_CTS_BUFFERS)}

TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG) \
  WORK_HOME=$(abspath $(TILE_BUILD)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TILE_THREADS) \
  CTS_ARGS="$(TILE_CTS_ARGS)" \
  -o $(abspath $(TILE_RESULTS))/1_2_yosys.v -o $(abspath $(TILE_RESULTS))/1_2_yosys.sdc

TILE_RTL := rtl/mce_pkg.sv rtl/mce_clock_gate.sv rtl/mce_reset_sync.sv rtl/mce_sync.sv \
  rtl/mce_xorshift.sv rtl/mce_neglog_rom.sv rtl/mce_tile_csa.sv rtl/mce_tile_tables.sv \
  rtl/mce_tile_rows.sv rtl/mce_tile_lane.sv rtl/mce_tile.sv
TILE_SDC := constraints/tile_flow.sdc constraints/tile_ports.sdc

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-report tile-ci-flow tile-views tile-eqcheck tile-early \
  tile-ci-flow-bad tile-check-floorplan tile-check-floorplan-bad tile-check-floorplan-final \
  tile-check-floorplan-pieces-bad tile-pictures tile-ci

# SYNTHESIS
tile-synth: $(TILE_SYNTH)/mce_tile.v

$(TILE_SYNTH)/mce_tile.v: $(TILE_RTL) $(TILE_SDC) tools/tile_synth.tcl
	mkdir -p $(TILE_SYNTH)
	gatesyn --run-record $(TILE_SYNTH)/run.json tools/tile_synth.tcl $(TILE_SYNTH) $(TILE_RTL) \
	  > $(TILE_SYNTH)/synth.log 2>&1 || { tail -20 $(TILE_SYNTH)/synth.log; false; }
	grep -E 'FLOW-040|FLOW-046' $(TILE_SYNTH)/synth.log

$(TILE_RESULTS)/1_2_yosys.v: $(TILE_SYNTH)/mce_tile.v
	mkdir -p $(TILE_RESULTS)
	cp $< $@

$(TILE_RESULTS)/1_2_yosys.sdc: $(TILE_SDC)
	mkdir -p $(TILE_RESULTS)
	cp constraints/tile_flow.sdc $@

# LAYOUT STEPS
# $(1) step, $(2) prerequisites besides the step before
define tile-step
$(TILE_RESULTS)/$(1): $(2)
	$(TILE_ORFS) do-$(basename $(1))$(if $(filter %.sdc,$(1)),.sdc)
endef

$(eval $(call tile-step,1_synth.odb,$(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_2_yosys.sdc))
$(eval $(call tile-step,2_1_floorplan.odb,$(TILE_RESULTS)/1_synth.odb $(TILE_CONFIG) \
  flow/tile/floorplan.tcl flow/tile/pins.tcl flow/common/scan_swap.tcl flow/common/tracks.tcl flow/tile/fastroute.tcl))
$(eval $(call tile-step,2_2_floorplan_macro.odb,$(TILE_RESULTS)/2_1_floorplan.odb))
$(eval $(call tile-step,2_3_floorplan_tapcell.odb,$(TILE_RESULTS)/2_2_floorplan_macro.odb))
$(eval $(call tile-step,2_4_floorplan_pdn.odb,$(TILE_RESULTS)/2_3_floorplan_tapcell.odb flow/tile/pdn.tcl \
  flow/tile/pdn_spines.tcl))
$(eval $(call tile-step,2_floorplan.odb,$(TILE_RESULTS)/2_4_floorplan_pdn.odb))
$(eval $(call tile-step,2_floorplan.sdc,$(TILE_RESULTS)/2_1_floorplan.odb))
$(eval $(call tile-step,3_1_place_gp_skip_io.odb,$(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/2_floorplan.sdc))
$(eval $(call tile-step,3_2_place_iop.odb,$(TILE_RESULTS)/3_1_place_gp_skip_io.odb))
$(eval $(call tile-step,3_3_place_gp.odb,$(TILE_RESULTS)/3_2_place_iop.odb flow/common/scan_stitch.tcl \
  flow/tile/place.tcl flow/common/spares.tcl))
$(eval $(call tile-step,3_4_place_resized.odb,$(TILE_RESULTS)/3_3_place_gp.odb))
$(eval $(call tile-step,3_5_place_dp.odb,$(TILE_RESULTS)/3_4_place_resized.odb))
$(eval $(call tile-step,3_place.odb,$(TILE_RESULTS)/3_5_place_dp.odb))
$(eval $(call tile-step,3_place.sdc,$(TILE_RESULTS)/2_floorplan.sdc))
$(eval $(call tile-step,4_1_cts.odb,$(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.sdc flow/tile/cts.tcl \
  $(TILE_SDC)))
$(eval $(call tile-step,4_cts.odb,$(TILE_RESULTS)/4_1_cts.odb))
$(eval $(call tile-step,5_1_grt.odb,$(TILE_RESULTS)/4_cts.odb))
$(eval $(call tile-step,5_2_route.odb,$(TILE_RESULTS)/5_1_grt.odb))
$(eval $(call tile-step,5_3_fillcell.odb,$(TILE_RESULTS)/5_2_route.odb))
$(eval $(call tile-step,5_route.odb,$(TILE_RESULTS)/5_3_fillcell.odb))
$(eval $(call tile-step,5_route.sdc,$(TILE_RESULTS)/5_1_grt.odb))
$(eval $(call tile-step,6_1_fill.odb,$(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route.sdc))
$(eval $(call tile-step,6_1_fill.sdc,$(TILE_RESULTS)/5_route.sdc))
$(eval $(call tile-step,6_final.sdc,$(TILE_RESULTS)/5_route.sdc))

# The final report writes the final database, DEF, netlist and parasitics,
# and KLayout merges the cells' GDS into the final one.
$(TILE_LOGS)/6_report.log: $(TILE_RESULTS)/6_1_fill.odb $(TILE_RESULTS)/6_1_fill.sdc $(TILE_RESULTS)/6_final.sdc
	$(TILE_ORFS) do-6_report

$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.v: $(TILE_LOGS)/6_report.log

$(TILE_RESULTS)/6_final.gds: $(TILE_LOGS)/6_report.log
	$(TILE_ORFS) do-gds

# DEF AND NETLIST OF A STEP
$(TILE_RESULTS)/%.def $(TILE_RESULTS)/%.v: $(TILE_RESULTS)/%.odb
	EXPORT_ODB=$< EXPORT_DEF=$(TILE_RESULTS)/$*.def EXPORT_NETLIST=$(TILE_RESULTS)/$*.v \
	  $(LAYPNR) -threads $(TILE_THREADS) -exit -no_init flow/common/export.tcl > $(TILE_LOGS)/$*_export.log 2>&1

tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.sdc $(TILE_RESULTS)/3_place.def
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-route: $(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route.sdc
# The DEF and netlist are made here, ahead of sign-off, so that no later
# target writes them again after sign-off has read them.
tile-final: $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.v

# TIMING
# Both modes at both corners; a routed step is timed on the flow's extracted
# parasitics.
TILE_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TILE_LIB_slow := $(TILE_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TILE_LIB_typ := $(TILE_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TILE_LIB_fast := $(TILE_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TILE_LEFS := $(TILE_PLATFORM)/lef/sg13g2_tech.lef $(TILE_PLATFORM)/lef/sg13g2_stdcell.lef
TILE_TIMING := $(TILE_BUILD)/reports/timing
TILE_REPORT_STEP ?= 6_final
TILE_REPORT_SPEF = $(if $(filter 6_final,$(TILE_REPORT_STEP)),$(TILE_RESULTS)/6_final.spef)
TILE_REPORT_TREE = $(if $(filter 1_% 2_% 3_%,$(TILE_REPORT_STEP)),0,1)

tile-report: $(TILE_RESULTS)/$(TILE_REPORT_STEP).odb
	mkdir -p $(TILE_TIMING)
	for mode in func shift; do for corner in slow fast; do \
	  name=$(TILE_REPORT_STEP)_$${mode}_$$corner; \
	  libs=$(TILE_LIB_slow); [ $$corner = fast ] && libs=$(TILE_LIB_fast); \
	  REPORT_ODB=$< REPORT_LIBS=$$libs REPORT_SDC=constraints/tile_$$mode.sdc REPORT_SPEF=$(TILE_REPORT_SPEF) REPORT_TREE=$(TILE_REPORT_TREE) \
	  REPORT_OUT=$(TILE_TIMING)/$$name PLATFORM_DIR=$(TILE_PLATFORM) \
	  $(LAYPNR) -threads $(TILE_THREADS) -exit -no_init flow/common/report_timing.tcl > $(TILE_TIMING)/$$name.log 2>&1 || exit 1; \
	  echo "$$mode, $$corner corner:"; cat $(TILE_TIMING)/$$name.summary.rpt; \
	done; done

# PICTURES
tile-pictures: $(TILE_RESULTS)/3_place.def flow/common/pictures.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TILE_LEFS)" PICTURE_DEF=$< PICTURE_DIR=$(TILE_BUILD)/pictures \
	  PICTURE_LAYERS=Metal2-Metal4 openroad -threads $(TILE_THREADS) -no_init flow/common/pictures.tcl > $(TILE_LOGS)/pictures.log 2>&1
	ls $(TILE_BUILD)/pictures

# SPARE CELLS
# Count, mix, share and reach of the spares in the routed tile, and a picture
# of them; the reaches are those of flow/tile/place.tcl.
.PHONY: tile-spares
tile-spares: $(TILE_RESULTS)/6_final.def scripts/spare_figures.py flow/common/spare_picture.tcl flow/common/cell_view.tcl
	$(PYTHON) scripts/spare_figures.py --def $< --lef $(TILE_PLATFORM)/lef/sg13g2_stdcell.lef \
	  --synth $(TILE_BUILD)/synth/mce_tile.v --full-reach 150 --small-reach 75 > $(TILE_REPORTS)/spares.txt; \
	  status=$$?; cat $(TILE_REPORTS)/spares.txt; exit $$status
	mkdir -p $(TILE_BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TILE_LEFS)" PICTURE_DEF=$< PICTURE_OUT=$(TILE_BUILD)/pictures/spares.png \
	  openroad -threads $(TILE_THREADS) -no_init flow/common/spare_picture.tcl > $(TILE_LOGS)/spare_picture.log 2>&1
	test -s $(TILE_BUILD)/pictures/spares.png

# The same figures must fail on a tile whose first full cluster lost its flop.
.PHONY: tile-spares-bad
tile-spares-bad: $(TILE_RESULTS)/6_final.def scripts/spare_figures.py
	awk '!/^ *- spare_f00_sdfrbpq_1 / || done++' $< > $(TILE_BUILD)/spares_bad.def
	! cmp -s $< $(TILE_BUILD)/spares_bad.def
	if $(PYTHON) scripts/spare_figures.py --def $(TILE_BUILD)/spares_bad.def --lef $(TILE_PLATFORM)/lef/sg13g2_stdcell.lef \
	  --synth $(TILE_BUILD)/synth/mce_tile.v --full-reach 150 --small-reach 75 > $(TILE_BUILD)/spares_bad.txt; then \
	  echo "the spare figures passed a cluster without its flop"; exit 1; fi
	grep '^FAULT' $(TILE_BUILD)/spares_bad.txt
	echo "the spare figures failed on the broken cluster as expected"

# VIEWS FOR THE ENGINE
# One session for each corner; the abstract comes with the slow one. The
# routed tile is timed on the flow's extracted parasitics.
TILE_VIEWS := $(TILE_BUILD)/views
TILE_VIEW_STEP ?= 6_final
TILE_VIEW_SPEF = $(if $(filter 6_final,$(TILE_VIEW_STEP)),$(TILE_RESULTS)/6_final.spef)

tile-views: $(TILE_VIEWS)/mce_tile.lef $(TILE_VIEWS)/mce_tile_slow.lib $(TILE_VIEWS)/mce_tile_typ.lib \
  $(TILE_VIEWS)/mce_tile_fast.lib $(if $(filter 6_final,$(TILE_VIEW_STEP)),$(TILE_VIEWS)/mce_tile.gds)

$(TILE_VIEWS)/mce_tile_%.lib: $(TILE_RESULTS)/$(TILE_VIEW_STEP).odb $(TILE_SDC) flow/common/views.tcl
	mkdir -p $(TILE_VIEWS)
	VIEWS_ODB=$< VIEWS_LIBS=$(TILE_LIB_$*) VIEWS_SDC=constraints/tile_flow.sdc VIEWS_CORNER=$* \
	  VIEWS_SPEF=$(TILE_VIEW_SPEF) VIEWS_DIR=$(TILE_VIEWS) VIEWS_LEF=$(if $(filter slow,$*),1,0) \
	  PLATFORM_DIR=$(TILE_PLATFORM) \
	  $(LAYPNR) -threads $(TILE_THREADS) -exit -no_init flow/common/views.tcl > $(TILE_VIEWS)/$*.log 2>&1

$(TILE_VIEWS)/mce_tile.lef: $(TILE_VIEWS)/mce_tile_slow.lib

$(TILE_VIEWS)/mce_tile.gds: $(TILE_RESULTS)/6_final.gds
	mkdir -p $(TILE_VIEWS)
	cp $< $@

# EQUIVALENCE
# The netlist of the last step, with scan_en held at 0 and without the scan
# outputs, against the RTL. eqcheck runs in the real folder with its inputs below.
TILE_EQ := $(TILE_BUILD)/eqcheck
TILE_EQ_STEP ?= 6_final

tile-eqcheck: $(TILE_RESULTS)/$(TILE_EQ_STEP).odb $(TILE_SYNTH)/mce_tile.v tools/tile_eqcheck.yaml
	rm -rf $(TILE_EQ)
	mkdir -p $(TILE_EQ)/in
	STRIP_ODB=$< STRIP_PORTS='scan_out*' STRIP_NETLIST=$(TILE_EQ)/in/net.v \
	  $(LAYPNR) -threads $(TILE_THREADS) -exit -no_init flow/common/strip_ports.tcl > $(TILE_EQ)/strip.log 2>&1
	gatesyn ref --threads $(TILE_THREADS) --top mce_tile --lib $(TILE_LIB_slow) --remove-port scan_out -o $(TILE_EQ)/in/ref.v \
	  --findings $(TILE_EQ)/ref.findings $(TILE_RTL) > $(TILE_EQ)/ref.log 2>&1
	cp $(TILE_LIB_slow) $(TILE_EQ)/in/cells.lib
	cp -r $(TILE_SYNTH)/stages $(TILE_EQ)/in/stages
	cp tools/tile_eqcheck.yaml $(TILE_EQ)/job.yaml
	cd $$(realpath $(TILE_EQ)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep Verdict eqcheck.log; exit $$status

# CONSTRAINTS, MACROS AND SUPPLIES OF THE LAST STEP
tile-ci-flow: $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.def
	CHECK_ODB=$< CHECK_LIBS=$(TILE_LIB_slow) CHECK_SDC=constraints/tile_flow.sdc \
	  CHECK_OUT=$(TILE_REPORTS)/3_place_check PLATFORM_DIR=$(TILE_PLATFORM) \
	  $(LAYPNR) -threads $(TILE_THREADS) -exit -no_init flow/common/check_stage.tcl > $(TILE_LOGS)/3_place_check.log 2>&1; \
	  status=$$?; grep -E '^(FAULT|CHECK)' $(TILE_LOGS)/3_place_check.log; exit $$status

# The same check must fail on constraints with faults of each kind, and name each.
TILE_BAD_SDC := tests/cases/check_stage
tile-ci-flow-bad: $(TILE_RESULTS)/3_place.odb
	CHECK_ODB=$< CHECK_LIBS=$(TILE_LIB_slow) CHECK_SDC=$(TILE_BAD_SDC)/bad_constraints.sdc \
	  CHECK_OUT=$(TILE_REPORTS)/3_place_check_bad PLATFORM_DIR=$(TILE_PLATFORM) \
	  $(LAYPNR) -threads $(TILE_THREADS) -exit -no_init flow/common/check_stage.tcl > $(TILE_LOGS)/3_place_check_bad.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "the check passed bad constraints"; exit 1; fi
	while read -r line; do \
	  grep '^FAULT' $(TILE_LOGS)/3_place_check_bad.log | grep -qF "$$line" || { echo "not found: $$line"; exit 1; }; \
	done < $(TILE_BAD_SDC)/expected_faults.txt
	echo "the check failed on the bad constraints as expected"

# SIGN-OFF OF THE CONSTRAINTS ON THE PLACED TILE
tile-early: $(TILE_RESULTS)/3_place.def
	signoff run signoff/tile.toml --early $<

# FLOORPLAN AND SCAN TARGETS
TILE_TARGETS := utilization 58 max_utilization 75 aspect 2.0 pin_edges east pin_layers {Metal3 Metal4} \
  grid_layers {Metal1 Metal5} grid_pieces Metal5 top_layer Metal4 macro_orients {} halo 0 chains 4 first_stage *meta_q*

TILE_CHECK_FLOORPLAN = CHECK_LEFS="$(TILE_LEFS)" CHECK_TARGETS="$(TILE_TARGETS)" \
  openroad -threads $(TILE_THREADS) -exit -no_init scripts/check_floorplan.tcl

tile-check-floorplan: $(TILE_RESULTS)/3_place.def
	CHECK_DEF=$< CHECK_CONFIG=flow/tile/config.mk $(TILE_CHECK_FLOORPLAN) > $(TILE_LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(NOTE|FAULT|FLOORPLAN)' $(TILE_LOGS)/check_floorplan.log; exit $$status

# The same check on the final DEF, whose grid must still be one piece a net.
tile-check-floorplan-final: $(TILE_RESULTS)/6_final.def
	CHECK_DEF=$< CHECK_CONFIG=flow/tile/config.mk $(TILE_CHECK_FLOORPLAN) > $(TILE_LOGS)/check_floorplan_final.log 2>&1; \
	  status=$$?; grep -E '^(NOTE|FAULT|FLOORPLAN)' $(TILE_LOGS)/check_floorplan_final.log; exit $$status

# The placed tile with one VDD strap cut back from its spine must fail on
# that alone.
tile-check-floorplan-pieces-bad: $(TILE_RESULTS)/3_place.def scripts/grid_detach.py
	$(PYTHON) scripts/grid_detach.py $< $(TILE_BUILD)/detached.def --net VDD
	CHECK_DEF=$(TILE_BUILD)/detached.def CHECK_CONFIG=flow/tile/config.mk $(TILE_CHECK_FLOORPLAN) \
	  > $(TILE_BUILD)/check_floorplan_pieces_bad.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "the check passed a strap cut from its spine"; exit 1; fi
	grep '^FAULT' $(TILE_BUILD)/check_floorplan_pieces_bad.log
	test "$$(grep -c '^FAULT' $(TILE_BUILD)/check_floorplan_pieces_bad.log)" -eq 1
	grep -qF 'FAULT supply net VDD is in 2 pieces on Metal5' $(TILE_BUILD)/check_floorplan_pieces_bad.log
	echo "the check failed on the detached strap alone, as expected"

# The check must fail on a tile with faults of every kind, and name each.
TILE_BAD_CASE := tests/cases/check_floorplan
tile-check-floorplan-bad:
	mkdir -p $(TILE_BUILD)
	CHECK_DEF=$(TILE_BAD_CASE)/bad_tile.def CHECK_CONFIG=$(TILE_BAD_CASE)/config.mk $(TILE_CHECK_FLOORPLAN) \
	  > $(TILE_BUILD)/check_floorplan_bad.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "the check passed a bad tile"; exit 1; fi
	while read -r line; do \
	  grep '^FAULT' $(TILE_BUILD)/check_floorplan_bad.log | grep -qF "$$line" || { echo "not found: $$line"; exit 1; }; \
	done < $(TILE_BAD_CASE)/expected_faults.txt
	echo "the check failed on the bad tile as expected"

# SCAN SHIFT ON THE FINAL NETLIST
# Poppy runs the netlist on cell models that Yosys writes from the typical
# Liberty, whose flops take their data at the clock edge as the silicon does.
# The clock gate, a latch that read_liberty leaves out, has a model of its own.
TILE_SCAN := $(TILE_BUILD)/scan_sim
TILE_CHAINS := $(TILE_REPORTS)/scan_chains.rpt
TILE_SCAN_LENGTHS = $(shell awk '{ printf "+length%d=%d ", $$2, $$4 }' $(TILE_CHAINS))
TILE_SCAN_SOURCES := scripts/scan_shift_tb.sv scripts/scan_shift_cells.v $(TILE_SCAN)/cells.v

.PHONY: tile-scan-sim tile-scan-sim-bad

$(TILE_SCAN)/cells.v: $(TILE_LIB_typ)
	mkdir -p $(TILE_SCAN)
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(TILE_SCAN)/cells.log 2>&1

tile-scan-sim: $(TILE_RESULTS)/6_final.v $(TILE_SCAN)/cells.v scripts/scan_shift_tb.sv scripts/scan_shift_cells.v
	poppy sim --top scan_shift_tb --seed 1 $(TILE_SCAN_LENGTHS) $(TILE_SCAN_SOURCES) $< > $(TILE_SCAN)/sim.log 2>&1; \
	  status=$$?; grep '^SCAN' $(TILE_SCAN)/sim.log; exit $$status

# The same run must fail on a netlist whose chain 0 has its first and last
# flops' scan inputs swapped, which leaves a chain of one flop.
tile-scan-sim-bad: $(TILE_RESULTS)/6_final.v $(TILE_SCAN)/cells.v scripts/scan_shift_tb.sv scripts/scan_shift_cells.v
	python3 scripts/scan_swap_pair.py $< $$(awk '$$2 == 0 { gsub(/\\/, ""); print $$6, $$8 }' $(TILE_CHAINS)) \
	  $(TILE_SCAN)/swapped.v
	poppy sim --top scan_shift_tb --seed 1 $(TILE_SCAN_LENGTHS) $(TILE_SCAN_SOURCES) $(TILE_SCAN)/swapped.v \
	  > $(TILE_SCAN)/sim_bad.log 2>&1; \
	  status=$$?; grep '^SCAN' $(TILE_SCAN)/sim_bad.log; \
	  if [ $$status -eq 0 ]; then echo "the scan shift passed a broken chain"; exit 1; fi
	grep -q '^SCAN FAIL' $(TILE_SCAN)/sim_bad.log || { echo "the broken chain did not reach the check"; exit 1; }
	echo "the scan shift failed on the broken chain as expected"

# CONTINUOUS INTEGRATION
tile-ci: tile-ci-flow tile-ci-flow-bad tile-eqcheck tile-early tile-check-floorplan tile-check-floorplan-bad \
  tile-check-floorplan-pieces-bad \
  tile-scan-sim tile-scan-sim-bad
