# FLAT TIMING
# These targets read the netlists, routed DEFs and parasitics that the sign-off
# command wrote for the tile and the engine, and build nothing. Every run first
# copies them into the build folder, since the next sign-off run rewrites them.
SIGNOFF_TILE ?= build/signoff/tile
SIGNOFF_ENGINE ?= build/signoff/engine
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= $(shell command -v laypnr)
PYTHON ?= python3
HANDOFF_THREADS := 4
HANDOFF_LAYPNR = $(LAYPNR) -threads $(HANDOFF_THREADS) -exit -no_init

# LIBRARIES
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_BANK := RM_IHPSG13_2P_256x32_c2_bm_bist
HANDOFF_LEFS := $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(HANDOFF_KIT)/sg13g2_sram/lef/$(HANDOFF_BANK).lef
HANDOFF_LIBS_slow := $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(HANDOFF_KIT)/sg13g2_sram/lib/$(HANDOFF_BANK)_slow_1p08V_125C.lib
HANDOFF_LIBS_fast := $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(HANDOFF_KIT)/sg13g2_sram/lib/$(HANDOFF_BANK)_fast_1p32V_m55C.lib
HANDOFF_LIBS_slow_1p08V_125C = $(HANDOFF_LIBS_slow)
HANDOFF_LIBS_fast_1p32V_m40C = $(HANDOFF_LIBS_fast)

# INPUTS
# Per level: the layout export (final.odb, then final.def and final.v) and one
# SPEF per corner extracted from it afterwards. The SPEF carries the corner's
# capacitance in its C_UNIT and is read as it is.
FLAT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FLAT_MODES := func shift
FLAT_SLOW := slow_1p08V_125C
FLAT_FAST := fast_1p32V_m40C
FLAT_DIR := build/flat
FLAT_INPUTS := $(FLAT_DIR)/inputs

FLAT_SOURCES := $(foreach run,$(SIGNOFF_TILE) $(SIGNOFF_ENGINE),$(addprefix $(run)/layout/final.,odb def v) \
  $(foreach corner,$(FLAT_CORNERS),$(run)/parasitics/$(corner).spef))

# $(1) files that must exist
define handoff-require
	@missing=""; for file in $(1); do test -f $$file || missing="$$missing $$file"; done; \
	  if [ -n "$$missing" ]; then echo "missing:$$missing"; exit 1; fi
endef

# $(1) sign-off run folder, $(2) level name in the inputs
define flat-copy
	cp $(1)/layout/final.v $(FLAT_INPUTS)/$(2).v
	cp $(1)/layout/final.def $(FLAT_INPUTS)/$(2).def
	for corner in $(FLAT_CORNERS); do cp $(1)/parasitics/$$corner.spef $(FLAT_INPUTS)/$(2)_$$corner.spef || exit 1; done
endef

.PHONY: flat-inputs flat-timing flat-timing-bad clock-insertion clock-insertion-bad

flat-inputs:
	$(call handoff-require,$(FLAT_SOURCES))
	@for run in $(SIGNOFF_TILE) $(SIGNOFF_ENGINE); do \
	  layout="$$run/layout/final.def $$run/layout/final.v"; \
	  pairs="$$(for file in $$layout; do echo $$run/layout/final.odb:$$file; \
	    for corner in $(FLAT_CORNERS); do echo $$file:$$run/parasitics/$$corner.spef; done; done)"; \
	  for pair in $$pairs; do earlier=$${pair%%:*}; later=$${pair#*:}; \
	    if [ $$later -ot $$earlier ]; then \
	      echo "$$later is older than $$earlier: they are not from the same sign-off run"; exit 1; fi; \
	  done; \
	done
	rm -rf $(FLAT_INPUTS)
	mkdir -p $(FLAT_INPUTS)
	@stat -c '%n %y %s' $(FLAT_SOURCES) > $(FLAT_INPUTS)/sources.before
	$(call flat-copy,$(SIGNOFF_TILE),mce_tile)
	$(call flat-copy,$(SIGNOFF_ENGINE),mce_engine)
	@stat -c '%n %y %s' $(FLAT_SOURCES) > $(FLAT_INPUTS)/sources.after
	@cmp -s $(FLAT_INPUTS)/sources.before $(FLAT_INPUTS)/sources.after || \
	  { echo "a sign-off run rewrote its results while they were copied"; exit 1; }
	@cd $(FLAT_INPUTS) && sha256sum *.v *.def *.spef > sha256.txt
	@cat $(FLAT_INPUTS)/sha256.txt

# $(1) corner, $(2) mode. The rest of the environment of one flat session.
flat-env = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=constraints/engine_$(2).sdc \
  FLAT_TILE_NETLIST=$(FLAT_INPUTS)/mce_tile.v FLAT_TILE_SPEF=$(FLAT_INPUTS)/mce_tile_$(1).spef \
  FLAT_ENGINE_NETLIST=$(FLAT_INPUTS)/mce_engine.v FLAT_ENGINE_SPEF=$(FLAT_INPUTS)/mce_engine_$(1).spef \
  FLAT_LIBS="$(HANDOFF_LIBS_$(1))" FLAT_LEFS="$(HANDOFF_LEFS)"

# $(1) corner, $(2) mode, $(3) script, $(4) output name, $(5) more environment.
# Runs one session in a shell that keeps going, and marks it failed in status.
flat-session = $(call flat-env,$(1),$(2)) $(5) $(HANDOFF_LAYPNR) $(3) > $(4).log 2>&1 || status=1;

# Both modes at both corners, then the bank-to-tile and tile-to-bank paths,
# setup at the slow corner and hold at the fast one, with their routed wire.
flat-timing: flat-inputs
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat-session,$(corner),$(mode),scripts/flat_timing.tcl,$(FLAT_DIR)/$(mode)_$(corner),\
	    FLAT_OUT=$(FLAT_DIR)/$(mode)_$(corner)) \
	  grep -E '^FLAT (func|shift|check_setup|PASS|FAIL|ERROR|annotation)' $(FLAT_DIR)/$(mode)_$(corner).log;)) \
	$(call flat-session,$(FLAT_SLOW),func,scripts/flat_paths.tcl,$(FLAT_DIR)/paths_$(FLAT_SLOW),\
	  FLAT_PATH_CHECK=max FLAT_PATHS=$(FLAT_DIR)/paths_$(FLAT_SLOW).tsv) \
	$(call flat-session,$(FLAT_FAST),func,scripts/flat_paths.tcl,$(FLAT_DIR)/paths_$(FLAT_FAST),\
	  FLAT_PATH_CHECK=min FLAT_PATHS=$(FLAT_DIR)/paths_$(FLAT_FAST).tsv) \
	grep -hE '^FLAT (ERROR|u_tile)' $(FLAT_DIR)/paths_$(FLAT_SLOW).log $(FLAT_DIR)/paths_$(FLAT_FAST).log; \
	$(PYTHON) scripts/handoff_lengths.py $(FLAT_INPUTS)/mce_engine.def $(FLAT_INPUTS)/mce_tile.def \
	  $(FLAT_DIR)/handoff_paths.rpt $(FLAT_DIR)/paths_$(FLAT_SLOW).tsv $(FLAT_DIR)/paths_$(FLAT_FAST).tsv \
	  --note "Functional mode. Slack in ns, wire in um." || status=1; \
	exit $$status

# Two inputs that must fail: the engine's slow SPEF without its first 2,000
# nets, and the functional constraints without the stream input delays, which
# check_setup must report.
flat-timing-bad: flat-inputs
	mkdir -p $(FLAT_DIR)/bad
	awk '/^\*D_NET/ { count++; drop = (count <= 2000) } !drop { print } /^\*END/ { drop = 0 }' \
	  $(FLAT_INPUTS)/mce_engine_$(FLAT_SLOW).spef > $(FLAT_DIR)/bad/mce_engine_partial.spef
	grep -v 'set_input_delay .*\$$stream_inputs' constraints/engine_func.sdc > $(FLAT_DIR)/bad/engine_func_no_streams.sdc
	@status=0; \
	$(call flat-session,$(FLAT_SLOW),func,scripts/flat_timing.tcl,$(FLAT_DIR)/bad/partial_spef,\
	  FLAT_ENGINE_SPEF=$(FLAT_DIR)/bad/mce_engine_partial.spef FLAT_OUT=$(FLAT_DIR)/bad/partial_spef) \
	if [ $$status -eq 0 ]; then echo "the flat run passed a partial SPEF"; exit 1; fi; \
	grep '^FLAT ERROR' $(FLAT_DIR)/bad/partial_spef.log | tail -1; \
	grep -q 'unannotated in a routed run' $(FLAT_DIR)/bad/partial_spef.log || exit 1; \
	status=0; \
	$(call flat-session,$(FLAT_SLOW),func,scripts/flat_timing.tcl,$(FLAT_DIR)/bad/no_streams,\
	  FLAT_SDC=$(FLAT_DIR)/bad/engine_func_no_streams.sdc FLAT_OUT=$(FLAT_DIR)/bad/no_streams) \
	if [ $$status -eq 0 ]; then echo "the flat run passed constraints without stream input delays"; exit 1; fi; \
	grep '^FLAT FAIL' $(FLAT_DIR)/bad/no_streams.log | head -3; \
	grep -q '^FLAT FAIL: check_setup' $(FLAT_DIR)/bad/no_streams.log || exit 1
	@echo "the flat run failed on both bad inputs as expected"

# CLOCK INSERTION
# core_clk from its port to the engine's registers, the tiles' registers, the
# banks' clock pins and the stream port registers, and apb_clk to its
# registers, flat, at both corners. The targets apply to all core_clk sinks.
CLOCK_MAX_INSERTION ?= 5.1
CLOCK_MAX_SKEW ?= 0.7

clock-insertion: flat-inputs
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat-session,$(corner),func,scripts/flat_clock.tcl,$(FLAT_DIR)/clock_$(corner),\
	    FLAT_MAX_INSERTION=$(CLOCK_MAX_INSERTION) FLAT_MAX_SKEW=$(CLOCK_MAX_SKEW) \
	    FLAT_CLOCK_REPORT=$(FLAT_DIR)/clock_$(corner).rpt) \
	  grep -E '^FLAT (clock|PASS|FAIL|ERROR)' $(FLAT_DIR)/clock_$(corner).log;) \
	cat $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/clock_$(corner).rpt) > $(FLAT_DIR)/clock_insertion.rpt || status=1; \
	exit $$status

# The same check must fail on a target that no tree meets.
clock-insertion-bad: flat-inputs
	@status=0; \
	$(call flat-session,$(FLAT_SLOW),func,scripts/flat_clock.tcl,$(FLAT_DIR)/clock_bad,\
	  FLAT_MAX_INSERTION=0.1 FLAT_MAX_SKEW=$(CLOCK_MAX_SKEW) FLAT_CLOCK_REPORT=$(FLAT_DIR)/clock_bad.rpt) \
	grep -E '^FLAT (clock|FAIL)' $(FLAT_DIR)/clock_bad.log; \
	if [ $$status -eq 0 ]; then echo "the clock check passed a target of 0.1 ns"; exit 1; fi
	@grep -q '^FLAT FAIL: core_clk at the $(FLAT_SLOW) corner, insertion' $(FLAT_DIR)/clock_bad.log
	@echo "the clock check failed on the 0.1 ns target as expected"

# NEW PATHS OF AN ECO
# Worst setup and hold through each net that an ECO declared, in both modes at
# both corners, with the flat netlist.
ECO_PATH_NETS ?=
.PHONY: flat-eco-paths
flat-eco-paths: flat-inputs
	@test -n "$(ECO_PATH_NETS)" || { echo "no ECO_PATH_NETS"; exit 1; }
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat-session,$(corner),$(mode),scripts/eco_paths.tcl,$(FLAT_DIR)/eco_$(mode)_$(corner),\
	    FLAT_OUT=$(FLAT_DIR)/eco_$(mode)_$(corner) ECO_NETS="$(ECO_PATH_NETS)") \
	  grep -E '^FLAT (eco|FAIL|ERROR)' $(FLAT_DIR)/eco_$(mode)_$(corner).log;)) \
	exit $$status

# SINK ARRIVALS
# Every core_clk sink's insertion at both corners, for a comparison of two
# runs.
.PHONY: flat-sinks
flat-sinks: flat-inputs
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat-session,$(corner),func,scripts/flat_sinks.tcl,$(FLAT_DIR)/sinks_$(corner),\
	    FLAT_OUT=$(FLAT_DIR)/sinks_$(corner).tsv) \
	  grep -E '^FLAT (sinks|ERROR)' $(FLAT_DIR)/sinks_$(corner).log;) \
	exit $$status
