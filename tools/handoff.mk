# FLAT TIMING AND HAND-OFF
# These targets read the results of the tile and engine flows and build
# neither, so a missing result fails with its name. Every run first copies its
# inputs into the build folder, since another flow run can rewrite them.
HANDOFF_ENGINE_RESULTS ?= build/engine/results/ihp-sg13g2/engine/base
HANDOFF_TILE_RESULTS ?= build/tile/results/ihp-sg13g2/mce_tile/base
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= $(shell command -v laypnr)
PYTHON ?= python3
HANDOFF_THREADS := 4
HANDOFF_LAYPNR = $(LAYPNR) -threads $(HANDOFF_THREADS) -exit -no_init

HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_BANK := RM_IHPSG13_2P_256x32_c2_bm_bist
HANDOFF_LEFS := $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(HANDOFF_KIT)/sg13g2_sram/lef/$(HANDOFF_BANK).lef
HANDOFF_LIBS_slow := $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(HANDOFF_KIT)/sg13g2_sram/lib/$(HANDOFF_BANK)_slow_1p08V_125C.lib
HANDOFF_LIBS_fast := $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(HANDOFF_KIT)/sg13g2_sram/lib/$(HANDOFF_BANK)_fast_1p32V_m55C.lib

# The kit's extraction rules are nominal. Sign-off takes the slow corner's
# wires at 1.12 times their capacitance and the fast corner's at 0.88, and so
# do these runs.
HANDOFF_CAP_slow := 1.12
HANDOFF_CAP_fast := 0.88

# INPUTS
# FLAT_ENGINE_STEP=3_place (or 4_cts, 5_1_grt) runs on an earlier engine step,
# whose netlist and DEF are exported from its database and whose wires have no
# parasitics. Its figures are estimates and land in build/flat/STEP.
FLAT_ENGINE_STEP ?= 6_final
FLAT_ROUTED := $(if $(filter 6_final,$(FLAT_ENGINE_STEP)),1,0)
FLAT_TREE := $(if $(filter 4_% 5_% 6_%,$(FLAT_ENGINE_STEP)),1,0)
FLAT_DIR := build/flat$(if $(filter 6_final,$(FLAT_ENGINE_STEP)),,/$(FLAT_ENGINE_STEP))
FLAT_INPUTS := $(FLAT_DIR)/inputs
FLAT_TILE_SOURCES := $(addprefix $(HANDOFF_TILE_RESULTS)/6_final.,odb v spef def)
FLAT_ENGINE_SOURCES := $(if $(filter 1,$(FLAT_ROUTED)),$(addprefix $(HANDOFF_ENGINE_RESULTS)/6_final.,odb v spef def),\
  $(HANDOFF_ENGINE_RESULTS)/$(FLAT_ENGINE_STEP).odb)

# $(1) files that must exist
define handoff-require
	@missing=""; for file in $(1); do test -f $$file || missing="$$missing $$file"; done; \
	  if [ -n "$$missing" ]; then echo "missing:$$missing"; exit 1; fi
endef

# $(1) database, $(2) files written from it by the same final report
define handoff-same-run
	@for file in $(2); do if [ $$file -ot $(1) ]; then \
	  echo "$$file is older than $(1): the flow has not finished writing its results"; exit 1; fi; done
endef

.PHONY: flat-inputs flat-timing flat-timing-bad clock-insertion clock-insertion-bad handoff

flat-inputs:
	$(call handoff-require,$(FLAT_TILE_SOURCES) $(FLAT_ENGINE_SOURCES))
	$(call handoff-same-run,$(HANDOFF_TILE_RESULTS)/6_final.odb,$(filter-out %.odb,$(FLAT_TILE_SOURCES)))
	$(if $(filter 1,$(FLAT_ROUTED)),$(call handoff-same-run,$(HANDOFF_ENGINE_RESULTS)/6_final.odb,\
	  $(filter-out %.odb,$(FLAT_ENGINE_SOURCES))))
	rm -rf $(FLAT_INPUTS)
	mkdir -p $(FLAT_INPUTS)
	@stat -c '%n %Y' $(FLAT_TILE_SOURCES) $(FLAT_ENGINE_SOURCES) > $(FLAT_INPUTS)/sources.before
	cp $(HANDOFF_TILE_RESULTS)/6_final.v $(FLAT_INPUTS)/mce_tile.v
	cp $(HANDOFF_TILE_RESULTS)/6_final.def $(FLAT_INPUTS)/mce_tile.def
	cp $(HANDOFF_TILE_RESULTS)/6_final.spef $(FLAT_INPUTS)/mce_tile.spef
ifeq ($(FLAT_ROUTED),1)
	cp $(HANDOFF_ENGINE_RESULTS)/6_final.odb $(FLAT_INPUTS)/mce_engine.odb
	cp $(HANDOFF_ENGINE_RESULTS)/6_final.v $(FLAT_INPUTS)/mce_engine.v
	cp $(HANDOFF_ENGINE_RESULTS)/6_final.def $(FLAT_INPUTS)/mce_engine.def
	cp $(HANDOFF_ENGINE_RESULTS)/6_final.spef $(FLAT_INPUTS)/mce_engine.spef
	test ! -f $(HANDOFF_ENGINE_RESULTS)/6_final.gds \
	  || test $(HANDOFF_ENGINE_RESULTS)/6_final.gds -ot $(HANDOFF_ENGINE_RESULTS)/6_final.odb \
	  || cp $(HANDOFF_ENGINE_RESULTS)/6_final.gds $(FLAT_INPUTS)/mce_engine.gds
else
	EXPORT_ODB=$(HANDOFF_ENGINE_RESULTS)/$(FLAT_ENGINE_STEP).odb EXPORT_DEF=$(FLAT_INPUTS)/mce_engine.def \
	  EXPORT_NETLIST=$(FLAT_INPUTS)/mce_engine.v $(HANDOFF_LAYPNR) flow/common/export.tcl > $(FLAT_INPUTS)/export.log 2>&1
endif
	@stat -c '%n %Y' $(FLAT_TILE_SOURCES) $(FLAT_ENGINE_SOURCES) > $(FLAT_INPUTS)/sources.after
	@cmp -s $(FLAT_INPUTS)/sources.before $(FLAT_INPUTS)/sources.after || \
	  { echo "a flow rewrote its results while they were copied"; exit 1; }
	@for corner in slow fast; do \
	  factor=$(HANDOFF_CAP_slow); [ $$corner = fast ] && factor=$(HANDOFF_CAP_fast); \
	  for level in mce_tile $(if $(filter 1,$(FLAT_ROUTED)),mce_engine); do \
	    $(PYTHON) scripts/handoff_spef.py $(FLAT_INPUTS)/$$level.spef $(FLAT_INPUTS)/$${level}_$$corner.spef $$factor \
	      --note "nominal extraction, capacitance times $$factor for the $$corner corner" || exit 1; \
	  done; \
	done
	@cd $(FLAT_INPUTS) && sha256sum $$(ls *.v *.spef *.def *.gds 2>/dev/null) > sha256.txt

# Each session loads one corner. Recipes set corner, libs and sdc in the shell.
FLAT_CORNER_LIBS = libs="$(HANDOFF_LIBS_slow)"; [ $$corner = fast ] && libs="$(HANDOFF_LIBS_fast)"
FLAT_ENV = FLAT_CORNER=$$corner FLAT_ROUTED=$(FLAT_ROUTED) FLAT_TREE=$(FLAT_TREE) FLAT_SDC=$$sdc \
  FLAT_TILE_NETLIST=$(FLAT_INPUTS)/mce_tile.v FLAT_TILE_SPEF=$(FLAT_INPUTS)/mce_tile_$$corner.spef \
  FLAT_ENGINE_NETLIST=$(FLAT_INPUTS)/mce_engine.v \
  FLAT_ENGINE_SPEF=$(if $(filter 1,$(FLAT_ROUTED)),$(FLAT_INPUTS)/mce_engine_$$corner.spef) \
  FLAT_LIBS="$$libs" FLAT_LEFS="$(HANDOFF_LEFS)"

# FLAT TIMING
# Both modes at both corners, then the bank-to-tile and tile-to-bank paths at
# the slow corner with the length of their wires.
flat-timing: flat-inputs
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  $(FLAT_CORNER_LIBS); sdc=constraints/engine_$$mode.sdc; name=$(FLAT_DIR)/$${mode}_$$corner; \
	  $(FLAT_ENV) FLAT_MODE=$$mode FLAT_OUT=$$name $(HANDOFF_LAYPNR) scripts/flat_timing.tcl > $$name.log 2>&1 || status=1; \
	  grep -E '^FLAT (func|shift|PASS|FAIL|ESTIMATE|ERROR|NOTE|annotation)' $$name.log; \
	done; done; \
	corner=slow; $(FLAT_CORNER_LIBS); sdc=constraints/engine_func.sdc; \
	$(FLAT_ENV) FLAT_MODE=func FLAT_PATHS=$(FLAT_DIR)/handoff_paths.tsv \
	  $(HANDOFF_LAYPNR) scripts/flat_paths.tcl > $(FLAT_DIR)/handoff_paths.log 2>&1 \
	  || { grep '^FLAT' $(FLAT_DIR)/handoff_paths.log; exit 1; }; \
	$(PYTHON) scripts/handoff_lengths.py $(FLAT_DIR)/handoff_paths.tsv $(FLAT_INPUTS)/mce_engine.def \
	  $(FLAT_INPUTS)/mce_tile.def $(FLAT_DIR)/handoff_paths.rpt \
	  --note "Slow corner, functional mode, engine step $(FLAT_ENGINE_STEP). Slack in ns, wire in um." || exit 1; \
	exit $$status

# A run that is taken as routed must fail where a net has no parasitics. The
# engine's slow SPEF without its first 2,000 nets stands in for a partial one.
flat-timing-bad: flat-inputs
	@test $(FLAT_ROUTED) = 1 || { echo "flat-timing-bad needs the routed engine"; exit 1; }
	mkdir -p $(FLAT_DIR)/bad
	awk '/^\*D_NET/ { count++; drop = (count <= 2000) } !drop { print } /^\*END/ { drop = 0 }' \
	  $(FLAT_INPUTS)/mce_engine_slow.spef > $(FLAT_DIR)/bad/mce_engine_partial.spef
	@corner=slow; $(FLAT_CORNER_LIBS); sdc=constraints/engine_func.sdc; \
	$(FLAT_ENV) FLAT_ENGINE_SPEF=$(FLAT_DIR)/bad/mce_engine_partial.spef FLAT_MODE=func FLAT_OUT=$(FLAT_DIR)/bad/func_slow \
	  $(HANDOFF_LAYPNR) scripts/flat_timing.tcl > $(FLAT_DIR)/bad/func_slow.log 2>&1; \
	  status=$$?; grep '^FLAT ERROR' $(FLAT_DIR)/bad/func_slow.log | tail -2; \
	  if [ $$status -eq 0 ]; then echo "the flat run passed a partial SPEF"; exit 1; fi
	@grep -q 'unannotated in a run that is taken as routed' $(FLAT_DIR)/bad/func_slow.log
	@echo "the flat run failed on the partial SPEF as expected"

# CLOCK INSERTION
# core_clk from its port to every register, tile register and bank clock pin,
# flat, at both corners.
CLOCK_MAX_INSERTION ?= 5.1
CLOCK_MAX_SKEW ?= 0.7

clock-insertion: flat-inputs
	@status=0; \
	for corner in slow fast; do \
	  $(FLAT_CORNER_LIBS); sdc=constraints/engine_func.sdc; \
	  $(FLAT_ENV) FLAT_MODE=func FLAT_MAX_INSERTION=$(CLOCK_MAX_INSERTION) FLAT_MAX_SKEW=$(CLOCK_MAX_SKEW) \
	    FLAT_CLOCK_REPORT=$(FLAT_DIR)/clock_$$corner.rpt \
	    $(HANDOFF_LAYPNR) scripts/flat_clock.tcl > $(FLAT_DIR)/clock_$$corner.log 2>&1 || status=1; \
	  grep -E '^FLAT (clock|PASS|FAIL|ESTIMATE|ERROR|NOTE)' $(FLAT_DIR)/clock_$$corner.log; \
	done; \
	cat $(FLAT_DIR)/clock_slow.rpt $(FLAT_DIR)/clock_fast.rpt > $(FLAT_DIR)/clock_insertion.rpt || status=1; \
	exit $$status

# The same check must fail on a target that no tree meets.
clock-insertion-bad: flat-inputs
	@corner=slow; $(FLAT_CORNER_LIBS); sdc=constraints/engine_func.sdc; \
	$(FLAT_ENV) FLAT_MODE=func FLAT_MAX_INSERTION=0.1 FLAT_MAX_SKEW=$(CLOCK_MAX_SKEW) \
	  FLAT_CLOCK_REPORT=$(FLAT_DIR)/clock_bad.rpt $(HANDOFF_LAYPNR) scripts/flat_clock.tcl > $(FLAT_DIR)/clock_bad.log 2>&1; \
	  status=$$?; grep -E '^FLAT (clock|FAIL)' $(FLAT_DIR)/clock_bad.log; \
	  if [ $$status -eq 0 ]; then echo "the clock check passed a target of 0.1 ns"; exit 1; fi
	@grep -q '^FLAT FAIL: core_clk at the slow corner, insertion' $(FLAT_DIR)/clock_bad.log
	@echo "the clock check failed on the 0.1 ns target as expected"

# HAND-OFF
# Views of the routed engine for the chip top. Each Liberty model is written in
# a session with only its own corner loaded, flat across the tiles, from the
# layout flow's constraints without their drivers.
HANDOFF_DIR := build/handoff
HANDOFF_ENGINE_SOURCES := $(addprefix $(HANDOFF_ENGINE_RESULTS)/6_final.,odb v spef def gds)

.PHONY: handoff-sources

# The GDS is written after the final report, so the copy in the inputs is
# checked once more: it is left out there when it is older than the database.
handoff-sources:
	@test "$(FLAT_ENGINE_STEP)" = 6_final || { echo "the hand-off takes the routed engine only"; exit 1; }
	$(call handoff-require,$(HANDOFF_ENGINE_SOURCES) $(FLAT_TILE_SOURCES))
	$(call handoff-same-run,$(HANDOFF_ENGINE_RESULTS)/6_final.odb,$(HANDOFF_ENGINE_RESULTS)/6_final.gds)

handoff: handoff-sources clock-insertion
	$(call handoff-require,$(FLAT_INPUTS)/mce_engine.gds)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(FLAT_INPUTS)/mce_engine.gds $(HANDOFF_DIR)/mce_engine.gds
	$(PYTHON) scripts/handoff_gds.py $(HANDOFF_DIR)/mce_engine.gds mce_engine
	cat $(FLAT_INPUTS)/mce_tile.v $(FLAT_INPUTS)/mce_engine.v > $(HANDOFF_DIR)/mce_engine.v
	for corner in slow fast; do for level in mce_engine mce_tile; do \
	  cp $(FLAT_INPUTS)/$${level}_$$corner.spef $(HANDOFF_DIR)/$${level}_$$corner.spef; done; done
	HANDOFF_ODB=$(FLAT_INPUTS)/mce_engine.odb HANDOFF_LEF=$(HANDOFF_DIR)/mce_engine.lef \
	  $(HANDOFF_LAYPNR) scripts/handoff_abstract.tcl > $(HANDOFF_DIR)/abstract.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/abstract.log; exit 1; }
	for corner in slow fast; do \
	  $(FLAT_CORNER_LIBS); sdc=constraints/engine_flow.sdc; \
	  $(FLAT_ENV) HANDOFF_LIB=$(HANDOFF_DIR)/mce_engine_$$corner.lib \
	    $(HANDOFF_LAYPNR) scripts/handoff_model.tcl > $(HANDOFF_DIR)/model_$$corner.log 2>&1 \
	    || { grep '^FLAT' $(HANDOFF_DIR)/model_$$corner.log; tail -5 $(HANDOFF_DIR)/model_$$corner.log; exit 1; }; \
	done
	cp constraints/engine_func.sdc constraints/engine_shift.sdc $(HANDOFF_DIR)/
	cp $(FLAT_DIR)/clock_insertion.rpt $(HANDOFF_DIR)/clock_insertion.rpt
	cp $(FLAT_INPUTS)/sha256.txt $(HANDOFF_DIR)/sources.sha256
	ls -l $(HANDOFF_DIR)
