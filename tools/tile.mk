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
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG) \
  WORK_HOME=$(abspath $(TILE_BUILD)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=4 \
  -o $(abspath $(TILE_RESULTS))/1_2_yosys.v -o $(abspath $(TILE_RESULTS))/1_2_yosys.sdc

TILE_RTL := rtl/mce_pkg.sv rtl/mce_clock_gate.sv rtl/mce_reset_sync.sv rtl/mce_sync.sv \
  rtl/mce_xorshift.sv rtl/mce_neglog_rom.sv rtl/mce_tile_csa.sv rtl/mce_tile_tables.sv \
  rtl/mce_tile_rows.sv rtl/mce_tile_lane.sv rtl/mce_tile.sv
TILE_SDC := constraints/tile_flow.sdc constraints/tile_ports.sdc

.PHONY: tile-synth tile-floorplan tile-place tile-report tile-ci-flow tile-views tile-eqcheck tile-early \
  tile-ci-flow-bad tile-check-floorplan tile-check-floorplan-bad tile-pictures tile-ci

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
  flow/tile/floorplan.tcl flow/tile/pins.tcl flow/common/scan_swap.tcl))
$(eval $(call tile-step,2_2_floorplan_macro.odb,$(TILE_RESULTS)/2_1_floorplan.odb))
$(eval $(call tile-step,2_3_floorplan_tapcell.odb,$(TILE_RESULTS)/2_2_floorplan_macro.odb))
$(eval $(call tile-step,2_4_floorplan_pdn.odb,$(TILE_RESULTS)/2_3_floorplan_tapcell.odb flow/tile/pdn.tcl))
$(eval $(call tile-step,2_floorplan.odb,$(TILE_RESULTS)/2_4_floorplan_pdn.odb))
$(eval $(call tile-step,2_floorplan.sdc,$(TILE_RESULTS)/2_1_floorplan.odb))
$(eval $(call tile-step,3_1_place_gp_skip_io.odb,$(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/2_floorplan.sdc))
$(eval $(call tile-step,3_2_place_iop.odb,$(TILE_RESULTS)/3_1_place_gp_skip_io.odb))
$(eval $(call tile-step,3_3_place_gp.odb,$(TILE_RESULTS)/3_2_place_iop.odb flow/common/scan_stitch.tcl))
$(eval $(call tile-step,3_4_place_resized.odb,$(TILE_RESULTS)/3_3_place_gp.odb))
$(eval $(call tile-step,3_5_place_dp.odb,$(TILE_RESULTS)/3_4_place_resized.odb))
$(eval $(call tile-step,3_place.odb,$(TILE_RESULTS)/3_5_place_dp.odb))
$(eval $(call tile-step,3_place.sdc,$(TILE_RESULTS)/2_floorplan.sdc))

# DEF AND NETLIST OF A STEP
$(TILE_RESULTS)/%.def $(TILE_RESULTS)/%.v: $(TILE_RESULTS)/%.odb
	EXPORT_ODB=$< EXPORT_DEF=$(TILE_RESULTS)/$*.def EXPORT_NETLIST=$(TILE_RESULTS)/$*.v \
	  $(LAYPNR) -threads 4 -exit -no_init flow/common/export.tcl > $(TILE_LOGS)/$*_export.log 2>&1

tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.sdc $(TILE_RESULTS)/3_place.def

# TIMING AT THE SLOW CORNER
TILE_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TILE_LIB_slow := $(TILE_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TILE_LIB_typ := $(TILE_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TILE_LIB_fast := $(TILE_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TILE_LEFS := $(TILE_PLATFORM)/lef/sg13g2_tech.lef $(TILE_PLATFORM)/lef/sg13g2_stdcell.lef
TILE_TIMING := $(TILE_BUILD)/reports/timing

tile-report: $(TILE_RESULTS)/3_place.odb
	mkdir -p $(TILE_TIMING)
	for mode in func shift; do \
	  REPORT_ODB=$< REPORT_LIBS=$(TILE_LIB_slow) REPORT_SDC=constraints/tile_$$mode.sdc \
	  REPORT_OUT=$(TILE_TIMING)/3_place_$${mode}_slow PLATFORM_DIR=$(TILE_PLATFORM) \
	  $(LAYPNR) -threads 4 -exit -no_init flow/common/report_timing.tcl > $(TILE_TIMING)/3_place_$${mode}_slow.log 2>&1 || exit 1; \
	  echo "$$mode, slow corner:"; cat $(TILE_TIMING)/3_place_$${mode}_slow.summary.rpt; \
	done

# PICTURES
tile-pictures: $(TILE_RESULTS)/3_place.def flow/common/pictures.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TILE_LEFS)" PICTURE_DEF=$< PICTURE_DIR=$(TILE_BUILD)/pictures \
	  PICTURE_LAYERS=Metal2-Metal4 openroad -threads 4 -no_init flow/common/pictures.tcl > $(TILE_LOGS)/pictures.log 2>&1
	ls $(TILE_BUILD)/pictures

# VIEWS FOR THE ENGINE
# One session for each corner; the abstract comes with the slow one.
TILE_VIEWS := $(TILE_BUILD)/views
TILE_VIEW_STEP ?= 3_place

tile-views: $(TILE_VIEWS)/mce_tile.lef $(TILE_VIEWS)/mce_tile_slow.lib $(TILE_VIEWS)/mce_tile_typ.lib \
  $(TILE_VIEWS)/mce_tile_fast.lib

$(TILE_VIEWS)/mce_tile_%.lib: $(TILE_RESULTS)/$(TILE_VIEW_STEP).odb $(TILE_SDC) flow/common/views.tcl
	mkdir -p $(TILE_VIEWS)
	VIEWS_ODB=$< VIEWS_LIBS=$(TILE_LIB_$*) VIEWS_SDC=constraints/tile_flow.sdc VIEWS_CORNER=$* \
	  VIEWS_DIR=$(TILE_VIEWS) VIEWS_LEF=$(if $(filter slow,$*),1,0) PLATFORM_DIR=$(TILE_PLATFORM) \
	  $(LAYPNR) -threads 4 -exit -no_init flow/common/views.tcl > $(TILE_VIEWS)/$*.log 2>&1

$(TILE_VIEWS)/mce_tile.lef: $(TILE_VIEWS)/mce_tile_slow.lib

# EQUIVALENCE
# The netlist of the last step, with scan_en held at 0 and without the scan
# outputs, against the RTL. eqcheck runs in the real folder with its inputs below.
TILE_EQ := $(TILE_BUILD)/eqcheck
TILE_EQ_STEP ?= 3_place

tile-eqcheck: $(TILE_RESULTS)/$(TILE_EQ_STEP).odb $(TILE_SYNTH)/mce_tile.v tools/tile_eqcheck.yaml
	rm -rf $(TILE_EQ)
	mkdir -p $(TILE_EQ)/in
	STRIP_ODB=$< STRIP_PORTS='scan_out*' STRIP_NETLIST=$(TILE_EQ)/in/net.v \
	  $(LAYPNR) -threads 4 -exit -no_init flow/common/strip_ports.tcl > $(TILE_EQ)/strip.log 2>&1
	gatesyn ref --threads 4 --top mce_tile --lib $(TILE_LIB_slow) --remove-port scan_out -o $(TILE_EQ)/in/ref.v \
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
	  $(LAYPNR) -threads 4 -exit -no_init flow/common/check_stage.tcl > $(TILE_LOGS)/3_place_check.log 2>&1; \
	  status=$$?; grep -E '^(FAULT|CHECK)' $(TILE_LOGS)/3_place_check.log; exit $$status

# The same check must fail on constraints with faults of each kind, and name each.
TILE_BAD_SDC := tests/cases/check_stage
tile-ci-flow-bad: $(TILE_RESULTS)/3_place.odb
	CHECK_ODB=$< CHECK_LIBS=$(TILE_LIB_slow) CHECK_SDC=$(TILE_BAD_SDC)/bad_constraints.sdc \
	  CHECK_OUT=$(TILE_REPORTS)/3_place_check_bad PLATFORM_DIR=$(TILE_PLATFORM) \
	  $(LAYPNR) -threads 4 -exit -no_init flow/common/check_stage.tcl > $(TILE_LOGS)/3_place_check_bad.log 2>&1; \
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
  grid_layers {Metal1 Metal5} top_layer Metal4 macro_orients {} halo 0 chains 4 first_stage *meta_q*

tile-check-floorplan: $(TILE_RESULTS)/3_place.def
	CHECK_LEFS="$(TILE_LEFS)" CHECK_DEF=$< CHECK_CONFIG=flow/tile/config.mk CHECK_TARGETS="$(TILE_TARGETS)" \
	  openroad -threads 4 -exit -no_init scripts/check_floorplan.tcl > $(TILE_LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(NOTE|FAULT|FLOORPLAN)' $(TILE_LOGS)/check_floorplan.log; exit $$status

# The check must fail on a tile with faults of every kind, and name each.
TILE_BAD_CASE := tests/cases/check_floorplan
tile-check-floorplan-bad:
	mkdir -p $(TILE_BUILD)
	CHECK_LEFS="$(TILE_LEFS)" CHECK_DEF=$(TILE_BAD_CASE)/bad_tile.def CHECK_CONFIG=$(TILE_BAD_CASE)/config.mk \
	  CHECK_TARGETS="$(TILE_TARGETS)" openroad -threads 4 -exit -no_init scripts/check_floorplan.tcl \
	  > $(TILE_BUILD)/check_floorplan_bad.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "the check passed a bad tile"; exit 1; fi
	while read -r line; do \
	  grep '^FAULT' $(TILE_BUILD)/check_floorplan_bad.log | grep -qF "$$line" || { echo "not found: $$line"; exit 1; }; \
	done < $(TILE_BAD_CASE)/expected_faults.txt
	echo "the check failed on the bad tile as expected"

# CONTINUOUS INTEGRATION
tile-ci: tile-ci-flow tile-ci-flow-bad tile-eqcheck tile-early tile-check-floorplan tile-check-floorplan-bad
