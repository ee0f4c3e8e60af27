# HAND-OFF VIEWS
# The views of the signed-off engine for the chip top, from the sign-off
# command's own layouts, netlists and parasitics of both levels. Nothing is
# built here, so a missing or stale input fails with its name.
SIGNOFF_TILE ?= build/signoff/tile
SIGNOFF_ENGINE ?= build/signoff/engine
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= $(shell command -v openroad)
STA ?= $(shell command -v sta)

HANDOFF_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_BANK ?= RM_IHPSG13_2P_256x32_c2_bm_bist
HANDOFF_LEFS ?= $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(HANDOFF_KIT)/sg13g2_sram/lef/$(HANDOFF_BANK).lef
HANDOFF_LIBS_slow ?= $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(HANDOFF_KIT)/sg13g2_sram/lib/$(HANDOFF_BANK)_slow_1p08V_125C.lib
HANDOFF_LIBS_fast ?= $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(HANDOFF_KIT)/sg13g2_sram/lib/$(HANDOFF_BANK)_fast_1p32V_m55C.lib
HANDOFF_LAYPNR ?= laypnr -threads 4 -exit -no_init

VIEWS_DIR := build/handoff
VIEWS_WORK := build/h_views
VIEWS_FLOW := build/engine/results/ihp-sg13g2/engine/base
VIEWS_TILE_FLOW := build/tile/results/ihp-sg13g2/mce_tile/base
VIEWS_TILE_VIEWS := build/tile/views
VIEWS_CLOCK_REPORT ?= build/flat/clock_insertion.rpt

# The constraints must be those that the sign-off read. VIEWS_CONSTRAINTS can
# name a folder with copies of them while the checkout's are being changed.
VIEWS_CONSTRAINTS ?= constraints
VIEWS_STA = $(STA) -no_init -no_splash -threads 4 -exit
VIEWS_OPENROAD = $(OPENROAD) -no_init -no_splash -threads 4 -exit

# Sign-off corner names and the tolerance of the model check in ns.
VIEWS_CORNERS := slow fast
VIEWS_NAME_slow := slow_1p08V_125C
VIEWS_NAME_fast := fast_1p32V_m40C
VIEWS_MODEL_TOLERANCE := 0.010
# Checks where the model may be more pessimistic than flat timing, as
# CORNER:PORT:SIDE:LIMIT in ns; an entry that is not needed fails. Release 1.3
# listed the hold arc of s_axis_tvalid (laypnr timed _22862_, an a221oi on its
# min path, 50 ps short of openroad and sta). On release 1.4's layout that
# arc differs by 0.3 ps (slow) and 0.0 ps (fast), so the list is empty.
VIEWS_MODEL_PESSIMISTIC :=

# Recipes set corner in the shell, and these read it.
VIEWS_CORNER_LIBS = libs="$(HANDOFF_LIBS_slow)"; [ $$corner = fast ] && libs="$(HANDOFF_LIBS_fast)"; \
  name=$(VIEWS_NAME_slow); [ $$corner = fast ] && name=$(VIEWS_NAME_fast)
VIEWS_FLAT_ENV = VIEWS_CORNER=$$corner VIEWS_LIBS="$$libs" \
  VIEWS_TILE_NETLIST=$(SIGNOFF_TILE)/layout/final.v VIEWS_ENGINE_NETLIST=$(SIGNOFF_ENGINE)/layout/final.v \
  VIEWS_TILE_SPEF=$(SIGNOFF_TILE)/parasitics/$$name.spef VIEWS_ENGINE_SPEF=$(SIGNOFF_ENGINE)/parasitics/$$name.spef

.PHONY: handoff handoff-sources handoff-views handoff-picture handoff-checks handoff-checks-bad \
  handoff-check-netlist handoff-check-lef handoff-check-sdc handoff-check-top handoff-check-models \
  handoff-check-gds handoff-check-netlist-bad handoff-check-lef-bad handoff-check-sdc-bad handoff-check-top-bad \
  handoff-check-models-bad

handoff: handoff-views handoff-checks
	@echo "hand-off views in $(VIEWS_DIR), every check passed"

# SOURCES
handoff-sources:
	@mkdir -p $(VIEWS_WORK)
	$(PYTHON) scripts/views_sources.py \
	  --level tile $(SIGNOFF_TILE) $(VIEWS_TILE_FLOW)/6_final.def \
	  --level engine $(SIGNOFF_ENGINE) $(VIEWS_FLOW)/6_final.def \
	  $(foreach view,mce_tile.lef mce_tile.gds mce_tile_slow.lib mce_tile_fast.lib,--signed $(VIEWS_TILE_VIEWS)/$(view)) \
	  $(foreach mode,func shift,--signed constraints/engine_$(mode).sdc=$(VIEWS_CONSTRAINTS)/engine_$(mode).sdc) \
	  --flow-odb $(VIEWS_FLOW)/6_final.odb --flow-gds $(VIEWS_FLOW)/6_final.gds \
	  --clock-report $(VIEWS_CLOCK_REPORT) --out $(VIEWS_WORK)/sources.sha256

# VIEWS
handoff-views: handoff-sources
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)/sdc $(VIEWS_WORK)/model
	cp $(VIEWS_WORK)/sources.sha256 $(VIEWS_DIR)/sources.sha256
	cp $(VIEWS_FLOW)/6_final.gds $(VIEWS_DIR)/mce_engine.gds
	cat $(SIGNOFF_TILE)/layout/final.v $(SIGNOFF_ENGINE)/layout/final.v > $(VIEWS_DIR)/mce_engine.v
	@for corner in $(VIEWS_CORNERS); do $(VIEWS_CORNER_LIBS); \
	  cp $(SIGNOFF_ENGINE)/parasitics/$$name.spef $(VIEWS_DIR)/mce_engine_$$corner.spef || exit 1; \
	  cp $(SIGNOFF_TILE)/parasitics/$$name.spef $(VIEWS_DIR)/mce_tile_$$corner.spef || exit 1; \
	done
	cp $(VIEWS_CLOCK_REPORT) $(VIEWS_DIR)/clock_insertion.rpt
	HANDOFF_LEFS="$(HANDOFF_LEFS) $(VIEWS_TILE_VIEWS)/mce_tile.lef" HANDOFF_DEF=$(SIGNOFF_ENGINE)/layout/final.def \
	  HANDOFF_LEF=$(VIEWS_DIR)/mce_engine.lef $(HANDOFF_LAYPNR) scripts/handoff_abstract.tcl \
	  > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -5 $(VIEWS_WORK)/abstract.log; exit 1; }
	@for corner in $(VIEWS_CORNERS); do $(VIEWS_CORNER_LIBS); \
	  $(VIEWS_FLAT_ENV) VIEWS_SDC=$(VIEWS_CONSTRAINTS)/engine_flow.sdc VIEWS_LIB=$(VIEWS_DIR)/mce_engine_$$corner.lib \
	    $(HANDOFF_LAYPNR) scripts/handoff_model.tcl > $(VIEWS_WORK)/model/$$corner.log 2>&1 \
	    || { grep '^VIEWS' $(VIEWS_WORK)/model/$$corner.log; tail -5 $(VIEWS_WORK)/model/$$corner.log; exit 1; }; \
	  grep '^VIEWS' $(VIEWS_WORK)/model/$$corner.log; \
	done
	@for mode in func shift; do for corner in $(VIEWS_CORNERS); do $(VIEWS_CORNER_LIBS); \
	  work=$(VIEWS_WORK)/sdc/$${mode}_$$corner; \
	  VIEWS_CORNER=$$corner VIEWS_LIBS="$$libs $(VIEWS_TILE_VIEWS)/mce_tile_$$corner.lib" \
	    VIEWS_ODB=$(SIGNOFF_ENGINE)/layout/final.odb VIEWS_SPEF=$(SIGNOFF_ENGINE)/parasitics/$$name.spef \
	    VIEWS_SDC=$(VIEWS_CONSTRAINTS)/engine_$$mode.sdc VIEWS_OUT=$$work \
	    $(VIEWS_OPENROAD) scripts/views_sdc.tcl > $$work.log 2>&1 \
	    || { grep '^VIEWS' $$work.log; tail -5 $$work.log; exit 1; }; \
	  $(PYTHON) scripts/views_sdc.py write $$work.raw.sdc $$work.latency $$work.recorded \
	    $(VIEWS_DIR)/engine_$${mode}_$$corner.sdc --source $(VIEWS_CONSTRAINTS)/engine_$$mode.sdc --corner $$corner || exit 1; \
	done; done
	$(PYTHON) scripts/handoff_gds.py $(VIEWS_DIR)/mce_engine.gds mce_engine
	@sha256sum --quiet -c $(VIEWS_DIR)/sources.sha256 \
	  || { echo "an input changed while the views were written"; exit 1; }
	ls -l $(VIEWS_DIR)

# The abstract alone, from a sign-off run's DEF or from HANDOFF_LEF_DEF.
HANDOFF_LEF_DEF ?= $(SIGNOFF_ENGINE)/layout/final.def
.PHONY: handoff-lef-only
handoff-lef-only:
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	HANDOFF_LEFS="$(HANDOFF_LEFS) $(VIEWS_TILE_VIEWS)/mce_tile.lef" HANDOFF_DEF=$(HANDOFF_LEF_DEF) \
	  HANDOFF_LEF=$(VIEWS_DIR)/mce_engine.lef $(HANDOFF_LAYPNR) scripts/handoff_abstract.tcl \
	  > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -5 $(VIEWS_WORK)/abstract.log; exit 1; }

# PICTURE
# The routed engine from the sign-off DEF, drawn by the open router's viewer.
handoff-picture:
	mkdir -p $(VIEWS_WORK)/picture
	VIEWS_LEFS="$(HANDOFF_LEFS) $(abspath $(VIEWS_TILE_VIEWS))/mce_tile.lef" VIEWS_DEF=$(SIGNOFF_ENGINE)/layout/final.def \
	  VIEWS_PICTURE=doc/pictures/engine_routed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/views_picture.tcl > $(VIEWS_WORK)/picture/picture.log 2>&1 \
	  || { tail -5 $(VIEWS_WORK)/picture/picture.log; exit 1; }
	@ls -l doc/pictures/engine_routed.png

# CHECKS
handoff-checks: handoff-check-netlist handoff-check-lef handoff-check-sdc handoff-check-top \
  handoff-check-models handoff-check-gds

handoff-checks-bad: handoff-check-netlist-bad handoff-check-lef-bad handoff-check-sdc-bad \
  handoff-check-top-bad handoff-check-models-bad

# $(1) command that must fail, $(2) its log, $(3) line the log must hold, $(4) what was broken
define views-must-fail
	@if $(1) > $(2) 2>&1; then cat $(2); echo "the check passed $(strip $(4))"; exit 1; fi
	@grep -E '$(strip $(3))' $(2) | head -3
	@grep -qE '$(strip $(3))' $(2) || { tail -5 $(2); echo "the check failed on $(strip $(4)) for another reason"; exit 1; }
	@echo "the check failed on $(strip $(4)) as expected"
endef

# Netlist against the layout, master by master, at both levels.
VIEWS_NETLIST_CHECK = $(PYTHON) scripts/views_netlist.py \
  --pair $(1) $(SIGNOFF_ENGINE)/layout/final.def --pair $(1) $(SIGNOFF_TILE)/layout/final.def

handoff-check-netlist:
	$(call VIEWS_NETLIST_CHECK,$(VIEWS_DIR)/mce_engine.v)

handoff-check-netlist-bad:
	mkdir -p $(VIEWS_WORK)/bad
	awk '/^module mce_engine/ { engine = 1 } engine && !done && /^ sg13g2_antennanp / { done = 1; next } { print }' \
	  $(VIEWS_DIR)/mce_engine.v \
	  > $(VIEWS_WORK)/bad/no_diode.v
	$(call views-must-fail,$(call VIEWS_NETLIST_CHECK,$(VIEWS_WORK)/bad/no_diode.v),\
	  $(VIEWS_WORK)/bad/netlist.log,NETLIST FAIL: mce_engine: sg13g2_antennanp placed,a netlist without one diode)

# LEF against the netlist and the die.
handoff-check-lef:
	$(PYTHON) scripts/views_lef.py $(VIEWS_DIR)/mce_engine.lef \
	  $(VIEWS_DIR)/mce_engine.v $(SIGNOFF_ENGINE)/layout/final.def

# One abstract for each property: a pin left out, VDD on Metal5, an OBS on
# TopMetal2 and a size that is not the die's.
$(VIEWS_WORK)/bad/no_pin.lef: $(VIEWS_DIR)/mce_engine.lef
	mkdir -p $(@D)
	awk '/^  PIN m_axis_tuser$$/ { skip = 1 } !skip { print } /^  END m_axis_tuser$$/ { skip = 0 }' $< > $@

handoff-check-lef-bad: $(VIEWS_WORK)/bad/no_pin.lef
	awk '/^  PIN VDD$$/ { vdd = 1 } /^  END VDD$$/ { vdd = 0 } vdd { sub(/LAYER TopMetal1/, "LAYER Metal5") } { print }' \
	  $(VIEWS_DIR)/mce_engine.lef > $(VIEWS_WORK)/bad/vdd_metal5.lef
	awk '{ print } /^  OBS$$/ { print "    LAYER TopMetal2 ;"; print "     RECT  0 0 10 10 ;" }' \
	  $(VIEWS_DIR)/mce_engine.lef > $(VIEWS_WORK)/bad/obs_topmetal2.lef
	sed 's/^  SIZE .*/  SIZE 2838.24 BY 2180.00 ;/' $(VIEWS_DIR)/mce_engine.lef > $(VIEWS_WORK)/bad/size.lef
	$(call views-must-fail,$(PYTHON) scripts/views_lef.py $(VIEWS_WORK)/bad/no_pin.lef \
	  $(VIEWS_DIR)/mce_engine.v $(SIGNOFF_ENGINE)/layout/final.def,\
	  $(VIEWS_WORK)/bad/lef_pin.log,LEF FAIL: port m_axis_tuser has no pin,a LEF without m_axis_tuser)
	$(call views-must-fail,$(PYTHON) scripts/views_lef.py $(VIEWS_WORK)/bad/vdd_metal5.lef \
	  $(VIEWS_DIR)/mce_engine.v $(SIGNOFF_ENGINE)/layout/final.def,\
	  $(VIEWS_WORK)/bad/lef_vdd.log,LEF FAIL: VDD has shapes on,a LEF with VDD on Metal5)
	$(call views-must-fail,$(PYTHON) scripts/views_lef.py $(VIEWS_WORK)/bad/obs_topmetal2.lef \
	  $(VIEWS_DIR)/mce_engine.v $(SIGNOFF_ENGINE)/layout/final.def,\
	  $(VIEWS_WORK)/bad/lef_obs.log,LEF FAIL: OBS on TopMetal2,a LEF with an OBS on TopMetal2)
	$(call views-must-fail,$(PYTHON) scripts/views_lef.py $(VIEWS_WORK)/bad/size.lef \
	  $(VIEWS_DIR)/mce_engine.v $(SIGNOFF_ENGINE)/layout/final.def,\
	  $(VIEWS_WORK)/bad/lef_size.log,LEF FAIL: size,a LEF of the wrong size)

# Each resolved SDC in a fresh session without the helper, held against the
# session that resolved it: the same commands, clocks and slack within 1 ps.
handoff-check-sdc:
	@status=0; for mode in func shift; do for corner in $(VIEWS_CORNERS); do $(VIEWS_CORNER_LIBS); \
	  work=$(VIEWS_WORK)/sdc/$${mode}_$$corner; \
	  VIEWS_CORNER=$$corner VIEWS_LIBS="$$libs $(VIEWS_TILE_VIEWS)/mce_tile_$$corner.lib" \
	    VIEWS_NETLIST=$(SIGNOFF_ENGINE)/layout/final.v VIEWS_SPEF=$(VIEWS_DIR)/mce_engine_$$corner.spef \
	    VIEWS_SDC=$(VIEWS_DIR)/engine_$${mode}_$$corner.sdc VIEWS_OUT=$$work.check \
	    $(VIEWS_STA) scripts/views_sdc_check.tcl > $$work.check.log 2>&1 \
	    || { grep '^VIEWS' $$work.check.log; tail -5 $$work.check.log; exit 1; }; \
	  $(PYTHON) scripts/views_sdc.py compare $$work.figures $$work.check.figures --label "$$mode $$corner" || status=1; \
	done; done; exit $$status

# The functional constraints at the slow corner without the hold false path
# of the resets.
handoff-check-sdc-bad:
	mkdir -p $(VIEWS_WORK)/bad
	grep -v '^set_false_path -hold -from \[get_ports {apb_rst_n core_rst_n}\]$$' $(VIEWS_DIR)/engine_func_slow.sdc \
	  > $(VIEWS_WORK)/bad/engine_func_slow.sdc
	corner=slow; $(VIEWS_CORNER_LIBS); \
	  VIEWS_CORNER=$$corner VIEWS_LIBS="$$libs $(VIEWS_TILE_VIEWS)/mce_tile_$$corner.lib" \
	  VIEWS_NETLIST=$(SIGNOFF_ENGINE)/layout/final.v VIEWS_SPEF=$(VIEWS_DIR)/mce_engine_$$corner.spef \
	  VIEWS_SDC=$(VIEWS_WORK)/bad/engine_func_slow.sdc VIEWS_OUT=$(VIEWS_WORK)/bad/func_slow \
	  $(VIEWS_STA) scripts/views_sdc_check.tcl > $(VIEWS_WORK)/bad/func_slow.log 2>&1
	$(call views-must-fail,$(PYTHON) scripts/views_sdc.py compare $(VIEWS_WORK)/sdc/func_slow.figures \
	  $(VIEWS_WORK)/bad/func_slow.figures --label "func slow",$(VIEWS_WORK)/bad/sdc.log,\
	  VIEWS FAIL func slow: count set_false_path: 3 against 2,constraints without one false path)

# The chip top, one corner a session, on the hand-off LEF, Liberty and the
# functional constraints' clocks and budgets.
# $(1) LEF, $(2) Liberty folder with mce_engine_CORNER.lib, $(3) log folder
define views-top
	@mkdir -p $(3)
	@status=0; for corner in $(VIEWS_CORNERS); do \
	  $(PYTHON) scripts/views_top.py $(VIEWS_DIR)/mce_engine.v $(2)/mce_engine_$$corner.lib \
	    $(3)/chip_top.v $(3)/ports_$$corner.tcl > /dev/null || exit 1; \
	  libs="$(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib"; \
	  [ $$corner = fast ] && libs="$(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"; \
	  VIEWS_CORNER=$$corner VIEWS_PORTS=$(3)/ports_$$corner.tcl VIEWS_TOP=$(3)/chip_top.v \
	    VIEWS_LEFS="$(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef $(1)" \
	    VIEWS_LIBS="$$libs $(2)/mce_engine_$$corner.lib" VIEWS_SDC=$(VIEWS_DIR)/engine_func_$$corner.sdc \
	    $(VIEWS_OPENROAD) scripts/views_top.tcl > $(3)/top_$$corner.log 2>&1 || status=1; \
	  grep -E '^TOP|Error' $(3)/top_$$corner.log; \
	done; exit $$status
endef

handoff-check-top:
	$(call views-top,$(VIEWS_DIR)/mce_engine.lef,$(VIEWS_DIR),$(VIEWS_WORK)/top)

# A Liberty pair with the arcs of s_axis_tvalid removed, and the LEF without
# m_axis_tuser.
handoff-check-top-bad: $(VIEWS_WORK)/bad/no_pin.lef
	mkdir -p $(VIEWS_WORK)/bad/no_arcs
	for corner in $(VIEWS_CORNERS); do $(PYTHON) scripts/views_liberty.py remove $(VIEWS_DIR)/mce_engine_$$corner.lib \
	  s_axis_tvalid $(VIEWS_WORK)/bad/no_arcs/mce_engine_$$corner.lib || exit 1; done
	$(call views-must-fail,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-top-run \
	  VIEWS_TOP_LEF=$(VIEWS_DIR)/mce_engine.lef VIEWS_TOP_LIBS=$(VIEWS_WORK)/bad/no_arcs \
	  VIEWS_TOP_LOGS=$(VIEWS_WORK)/bad/top_arcs,$(VIEWS_WORK)/bad/top_arcs.log,TOP FAIL: pin s_axis_tvalid has no timing arc,\
	  a Liberty model without the arcs of s_axis_tvalid)
	$(call views-must-fail,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-top-run \
	  VIEWS_TOP_LEF=$(VIEWS_WORK)/bad/no_pin.lef VIEWS_TOP_LIBS=$(VIEWS_DIR) \
	  VIEWS_TOP_LOGS=$(VIEWS_WORK)/bad/top_pin,$(VIEWS_WORK)/bad/top_pin.log,m_axis_tuser,a LEF without m_axis_tuser)

.PHONY: views-top-run
views-top-run:
	$(call views-top,$(VIEWS_TOP_LEF),$(VIEWS_TOP_LIBS),$(VIEWS_TOP_LOGS))

# The models' port arcs against flat timing of the same ports, each corner in
# a session of its own on both sides.
# $(1) Liberty folder with mce_engine_CORNER.lib, $(2) work folder
define views-models
	@mkdir -p $(2)
	@status=0; for corner in $(VIEWS_CORNERS); do $(VIEWS_CORNER_LIBS); \
	  $(PYTHON) scripts/views_top.py $(VIEWS_DIR)/mce_engine.v $(1)/mce_engine_$$corner.lib \
	    $(2)/chip_top.v $(2)/ports_$$corner.tcl > /dev/null || exit 1; \
	  if [ ! -f $(2)/flat_$$corner.tsv ]; then \
	    $(VIEWS_FLAT_ENV) VIEWS_SIDE=flat VIEWS_PORTS=$(2)/ports_$$corner.tcl VIEWS_SDC=$(VIEWS_CONSTRAINTS)/engine_func.sdc \
	      VIEWS_OUT=$(2)/flat_$$corner.tsv $(VIEWS_STA) scripts/views_models.tcl > $(2)/flat_$$corner.log 2>&1 \
	      || { rm -f $(2)/flat_$$corner.tsv; grep '^VIEWS' $(2)/flat_$$corner.log; tail -3 $(2)/flat_$$corner.log; exit 1; }; \
	  fi; \
	  VIEWS_SIDE=model VIEWS_PORTS=$(2)/ports_$$corner.tcl VIEWS_SDC=$(VIEWS_CONSTRAINTS)/engine_func.sdc \
	    VIEWS_LIBS=$(1)/mce_engine_$$corner.lib VIEWS_TOP=$(2)/chip_top.v VIEWS_OUT=$(2)/model_$$corner.tsv \
	    $(VIEWS_STA) scripts/views_models.tcl > $(2)/model_$$corner.log 2>&1 \
	    || { grep '^VIEWS' $(2)/model_$$corner.log; tail -3 $(2)/model_$$corner.log; exit 1; }; \
	  $(PYTHON) scripts/views_models.py $(2)/flat_$$corner.tsv $(2)/model_$$corner.tsv --label $$corner \
	    --tolerance $(VIEWS_MODEL_TOLERANCE) $(addprefix --pessimistic ,$(VIEWS_MODEL_PESSIMISTIC)) || status=1; \
	done; exit $$status
endef

handoff-check-models:
	rm -f $(VIEWS_WORK)/models/flat_*.tsv
	$(call views-models,$(VIEWS_DIR),$(VIEWS_WORK)/models)

# The slow model with the setup arc of s_axis_tvalid 50 ps later. The flat
# figures of the good run are taken again.
handoff-check-models-bad:
	mkdir -p $(VIEWS_WORK)/bad/shifted
	$(PYTHON) scripts/views_liberty.py shift $(VIEWS_DIR)/mce_engine_slow.lib s_axis_tvalid setup_rising 0.05 \
	  $(VIEWS_WORK)/bad/shifted/mce_engine_slow.lib
	cp $(VIEWS_DIR)/mce_engine_fast.lib $(VIEWS_WORK)/bad/shifted/mce_engine_fast.lib
	test -f $(VIEWS_WORK)/models/flat_slow.tsv || { echo "run handoff-check-models first"; exit 1; }
	mkdir -p $(VIEWS_WORK)/bad/models
	cp $(VIEWS_WORK)/models/flat_*.tsv $(VIEWS_WORK)/bad/models/
	$(call views-must-fail,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-models-run \
	  VIEWS_MODELS_LIBS=$(VIEWS_WORK)/bad/shifted VIEWS_MODELS_WORK=$(VIEWS_WORK)/bad/models,\
	  $(VIEWS_WORK)/bad/models.log,MODEL FAIL slow: s_axis_tvalid setup,a model with one arc 50 ps late)
	mkdir -p $(VIEWS_WORK)/bad/held $(VIEWS_WORK)/bad/held_models
	$(PYTHON) scripts/views_liberty.py shift $(VIEWS_DIR)/mce_engine_slow.lib s_axis_tvalid hold_rising 0.02 \
	  $(VIEWS_WORK)/bad/held/mce_engine_slow.lib
	cp $(VIEWS_DIR)/mce_engine_fast.lib $(VIEWS_WORK)/bad/held/mce_engine_fast.lib
	cp $(VIEWS_WORK)/models/flat_*.tsv $(VIEWS_WORK)/bad/held_models/
	$(call views-must-fail,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-models-run \
	  VIEWS_MODELS_LIBS=$(VIEWS_WORK)/bad/held VIEWS_MODELS_WORK=$(VIEWS_WORK)/bad/held_models,\
	  $(VIEWS_WORK)/bad/held_models.log,MODEL FAIL slow: s_axis_tvalid hold,a hold arc 20 ps more pessimistic than flat timing)

.PHONY: views-models-run
views-models-run:
	$(call views-models,$(VIEWS_MODELS_LIBS),$(VIEWS_MODELS_WORK))

# The merged GDS holds every tile and bank with its shapes.
handoff-check-gds:
	$(PYTHON) scripts/handoff_gds.py $(VIEWS_DIR)/mce_engine.gds mce_engine
