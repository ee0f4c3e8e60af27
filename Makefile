# Mojarra-MCE engine: RTL, tests, layout of both levels and sign-off.
PYTHON ?= python3
# Sign-off's layout extractor stops with signal 11 when HOME is unset, so an
# unset HOME becomes an empty folder in the build.
ifeq ($(origin HOME),undefined)
  export HOME := $(CURDIR)/build/home
  $(shell mkdir -p $(HOME))
endif
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/engine.json"))["files"]))')
BENCH := tb/mce_tb.sv
CELL_MODELS := tb/cells/sg13g2_slgcp_1.v tb/cells/sg13g2_tiehi.v tb/cells/sg13g2_tielo.v
BENCH_RUNS := workload load_dump swaps edge restart stall core_reset apb_reset reset_min reset_apb_race errors table_reset

.PHONY: all check model-check bench bench-lanes8 bench-gate-bad signoff-function clean-bench

all: check

# CONTINUOUS INTEGRATION
CI_TARGETS := model-check bench bench-lanes8 bench-gate-bad bench-reset-cases bench-reset-cases-bad mutant-replay signoff-function tile-ci tile-views engine-early

check:
	scripts/ci_steps.sh $(CI_TARGETS)

# MODEL
model-check:
	$(PYTHON) model/mce_model.py --selftest
	$(PYTHON) model/mce_model.py --check-rom
	$(PYTHON) model/mce_model.py --check-mapping
	$(PYTHON) model/mce_model.py --check-cases
	$(PYTHON) scripts/table_reset_case.py --check

# BENCH
# Each build is the bench and the RTL at one lane count; every run must end
# with BENCH PASS.
BENCH_BUILD = verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module mce_tb \
  +define+FUNCTIONAL +define+MCE_LANES=$(1) -Mdir $(2) -o Vmce_tb \
  $(3) $(SRAM_MODELS) $(CELL_MODELS) $(or $(4),$(BENCH)) > $(2)/build.log 2>&1 || { tail -30 $(2)/build.log; false; }

build/bench/lanes%/Vmce_tb: $(RTL) $(BENCH) $(CELL_MODELS)
	mkdir -p $(@D)
	$(call BENCH_BUILD,$*,$(@D),$(RTL))

bench: build/bench/lanes4/Vmce_tb
	scripts/run_bench.sh build/bench/lanes4

bench-lanes8: build/bench/lanes8/Vmce_tb
	scripts/run_bench.sh build/bench/lanes8 workload swaps edge restart table_reset

# READ REGISTER GATE, BAD INPUT
# The bank read register's gate opened one edge early: the RTL's assertion
# that the register holds A_DOUT of the edge before must stop the workload.
GATE_BAD := build/bench/gate_bad
bench-gate-bad: $(RTL) $(BENCH) $(CELL_MODELS)
	mkdir -p $(GATE_BAD)
	sed 's/(read_done_q),/(read_enable_q),/' rtl/mce_bank.sv > $(GATE_BAD)/mce_bank.sv
	! cmp -s rtl/mce_bank.sv $(GATE_BAD)/mce_bank.sv
	$(call BENCH_BUILD,4,$(GATE_BAD),$(subst rtl/mce_bank.sv,$(GATE_BAD)/mce_bank.sv,$(RTL)))
	! timeout 120 $(GATE_BAD)/Vmce_tb +test=workload +period_ns=7.518 > $(GATE_BAD)/workload.log 2>&1
	grep -m 1 'mce_bank.sv' $(GATE_BAD)/workload.log

# RUN_DONE AND REVISION, BAD INPUTS
# The bench must fail on release 1.2's RTL, which has no RUN_DONE and reads
# revision 0 (rtl/ with eco/run_done/rtl.patch taken back), and on each RTL
# case in tests/cases/eco/run_done_*.patch.
RUN_DONE_BAD := build/bench/run_done_bad
RUN_DONE_CASES := $(wildcard tests/cases/eco/run_done_*.patch)
.PHONY: bench-run-done-bad bench-case
bench-run-done-bad: $(RTL) $(BENCH) $(CELL_MODELS) $(RUN_DONE_CASES) eco/run_done/rtl.patch
	@test -n "$(RUN_DONE_CASES)" || { echo "no RTL case in tests/cases/eco"; exit 1; }
	rm -rf $(RUN_DONE_BAD)
	for case in release_1_2 $(RUN_DONE_CASES); do \
	  name=$$(basename $$case .patch); mkdir -p $(RUN_DONE_BAD)/$$name; cp -r rtl $(RUN_DONE_BAD)/$$name/rtl; \
	  if [ $$case = release_1_2 ]; then patch -R -d $(RUN_DONE_BAD)/$$name -p1 < eco/run_done/rtl.patch || exit 1; \
	  else patch -d $(RUN_DONE_BAD)/$$name -p1 < $$case || exit 1; fi; \
	  $(MAKE) --no-print-directory bench-case CASE_DIR=$(RUN_DONE_BAD)/$$name || exit 1; \
	done

bench-case:
	$(call BENCH_BUILD,4,$(CASE_DIR),$(addprefix $(CASE_DIR)/,$(RTL)))
	! scripts/run_bench.sh $(CASE_DIR)

# RUN_DONE AGAINST THE CORE RESET, AND BIT 6 IN REVISION 0
# tb/mce_reset_cases_tb.sv checks a run end and a clearing write in the cycle
# of a core reset on rtl/ (+cases=ab), and STATUS bit 6 after runs on release
# 1.2's RTL, revision 0 (rtl/ with eco/run_done/rtl.patch taken back,
# +cases=c). A failing case with a row bench:reset_cases:CASE in
# signoff/pending prints LISTED and passes. The bad target applies each
# tests/cases/reset_cases/CASE-WHAT.patch to a copy of rtl/, reads no pending
# list, and must see CASE FAIL; case c must also fail on rtl/ (revision 1).
RESET_CASES := build/reset_cases
RESET_CASES_BENCH := tb/mce_reset_cases_tb.sv
RESET_CASES_BAD := $(wildcard tests/cases/reset_cases/*.patch)
RESET_CASES_BUILD = mkdir -p $(1) && verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module mce_reset_cases_tb +define+FUNCTIONAL +define+MCE_LANES=4 -Mdir $(1) -o Vmce_reset_cases_tb \
  $(2) $(SRAM_MODELS) $(CELL_MODELS) $(RESET_CASES_BENCH) > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; false; }
# $(1) build, $(2) ab or c, $(3) more plusargs; the log is $(1)/$(2).log
RESET_CASES_RUN = timeout 120 $(1)/Vmce_reset_cases_tb +cases=$(2) $(3) > $(1)/$(2).log 2>&1
.PHONY: bench-reset-cases bench-reset-cases-bad

$(RESET_CASES)/rtl/Vmce_reset_cases_tb: $(RTL) $(RESET_CASES_BENCH) $(CELL_MODELS)
	$(call RESET_CASES_BUILD,$(@D),$(RTL))

$(RESET_CASES)/rev0/Vmce_reset_cases_tb: $(RTL) $(RESET_CASES_BENCH) $(CELL_MODELS) eco/run_done/rtl.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -R -d $(@D) -p1 < eco/run_done/rtl.patch
	$(call RESET_CASES_BUILD,$(@D),$(addprefix $(@D)/,$(RTL)))

bench-reset-cases: $(RESET_CASES)/rtl/Vmce_reset_cases_tb $(RESET_CASES)/rev0/Vmce_reset_cases_tb
	@status=0; \
	for run in rtl:ab:run_end_in_core_reset,clear_write_in_core_reset rev0:c:run_done_reads_zero_rev0; do \
	  dir=$(RESET_CASES)/$${run%%:*}; rest=$${run#*:}; cases=$${rest%%:*}; names=$$(echo $${rest#*:} | tr , ' '); \
	  $(call RESET_CASES_RUN,$$dir,$$cases,+pending=signoff/pending); \
	  echo "$$dir +cases=$$cases:"; grep -E '^(ALIGN|CASE|BENCH)' $$dir/$$cases.log; \
	  [ "$$(grep -E '^BENCH (PASS|FAIL)' $$dir/$$cases.log | tail -n 1)" = "BENCH PASS" ] \
	    || { echo "FAIL $$dir +cases=$$cases (see $$dir/$$cases.log)"; status=1; }; \
	  for name in $$names; do \
	    grep -Eq "^CASE $$name (PASS|LISTED)" $$dir/$$cases.log || { echo "FAIL case $$name not passed"; status=1; }; \
	  done; \
	done; \
	exit $$status

bench-reset-cases-bad: $(RESET_CASES)/rtl/Vmce_reset_cases_tb $(RESET_CASES_BAD)
	@test -n "$(RESET_CASES_BAD)" || { echo "no RTL case in tests/cases/reset_cases"; exit 1; }
	rm -rf $(RESET_CASES)/bad
	@for patchfile in $(RESET_CASES_BAD); do \
	  name=$$(basename $$patchfile .patch); target=$${name%%-*}; dir=$(RESET_CASES)/bad/$$name; \
	  case $$target in run_done_reads_zero_rev0) cases=c;; *) cases=ab;; esac; \
	  mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  patch -d $$dir -p1 < $$patchfile > $$dir/patch.log || { cat $$dir/patch.log; exit 1; }; \
	  $(call RESET_CASES_BUILD,$$dir,$(addprefix $$dir/,$(RTL))) || exit 1; \
	  $(call RESET_CASES_RUN,$$dir,$$cases,); \
	  [ "$$(grep -E '^BENCH (PASS|FAIL)' $$dir/$$cases.log | tail -n 1)" = "BENCH FAIL" ] \
	    || { echo "$$name: the bench did not fail"; exit 1; }; \
	  echo "$$name: $$(grep -m 1 "^CASE $$target FAIL" $$dir/$$cases.log)"; \
	  grep -q "^CASE $$target FAIL" $$dir/$$cases.log || { echo "$$name: CASE $$target did not fail"; exit 1; }; \
	done
	@dir=$(RESET_CASES)/bad/rtl_revision_1; mkdir -p $$dir; \
	  timeout 120 $(RESET_CASES)/rtl/Vmce_reset_cases_tb +cases=c > $$dir/c.log 2>&1; \
	  [ "$$(grep -E '^BENCH (PASS|FAIL)' $$dir/c.log | tail -n 1)" = "BENCH FAIL" ] \
	    || { echo "rtl_revision_1: the bench did not fail"; exit 1; }; \
	  echo "rtl_revision_1: $$(grep -m 1 '^CASE run_done_reads_zero_rev0 FAIL' $$dir/c.log)"; \
	  grep -q '^CASE run_done_reads_zero_rev0 FAIL' $$dir/c.log || { echo "rtl_revision_1: CASE run_done_reads_zero_rev0 did not fail"; exit 1; }
	@echo "bench-reset-cases-bad: the bench fails on every bad input"

# MUTANT ANSWERS
# The tile's survivors of the sign-off draw: the runs that now catch some of
# them, and the proofs that no input reaches others.
.PHONY: mutant-replay mutant-proof
mutant-replay:
	scripts/mutant_replay.sh build/mutant_replay

mutant-proof:
	scripts/mutant_proof.sh build/mutant_proof

# SIGN-OFF, FUNCTION ONLY
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
signoff-function:
	rm -rf build/signoff/tile_function build/signoff/engine_function
	signoff run signoff/tile.toml --only $(FUNCTION_CHECKS) --out build/signoff/tile_function
	signoff run signoff/engine.toml --only $(FUNCTION_CHECKS) --out build/signoff/engine_function

# SIGN-OFF OF EVERY LEVEL
# From a clean checkout: the tile to GDS and its views, the engine to GDS,
# the whole sign-off command at both levels, then the project's own checks.
# Each step runs even when an earlier sign-off is open, and the target fails
# if any of them failed.
SIGNOFF_STEPS := tile-final tile-views tile-abstract engine-final signoff-tile signoff-engine \
  tile-scan-sim tile-scan-sim-bad engine-scan-sim engine-scan-sim-bad engine-eqcheck engine-eqcheck-bad \
  mutant-proof fourstate flat-timing flat-timing-bad clock-insertion clock-insertion-bad tile-check-floorplan \
  tile-check-floorplan-bad tile-check-floorplan-final tile-check-floorplan-pieces-bad \
  tile-spares tile-spares-bad engine-spares bench-run-done-bad bench-reset-cases bench-reset-cases-bad net-eqcheck net-eqcheck-bad engine-eco-reject \
  engine-interface handoff handoff-checks-bad interface-lef

.PHONY: signoff signoff-tile signoff-engine

signoff:
	STEPS_LABEL=signoff scripts/ci_steps.sh $(SIGNOFF_STEPS)

# SIGNOFF_ARGS=--release applies the release bars at both levels.
SIGNOFF_ARGS ?=

signoff-tile:
	signoff run signoff/tile.toml -j 4 $(SIGNOFF_ARGS)

signoff-engine:
	signoff run signoff/engine.toml -j 4 --out build/signoff/engine $(SIGNOFF_ARGS)

# INTERFACE AGAINST RELEASE 1.2
# Release 1.2 (commit 2892739) is rebuilt from its commit in a folder of its
# own. Sign-off's frozen check holds this engine's ports, pin shapes, pin order
# and outline to that one's, and the hand-off LEF must equal the LEF written
# the same way from release 1.2's final DEF.
INTERFACE_RELEASE := 2892739
INTERFACE_SOURCE := build/release_1_2
INTERFACE_DEF := $(INTERFACE_SOURCE)/build/engine/results/ihp-sg13g2/engine/base/6_final.def
INTERFACE_LEF_DIR := build/interface_lef

.PHONY: engine-interface interface-lef
$(INTERFACE_DEF):
	rm -rf $(INTERFACE_SOURCE)
	mkdir -p $(INTERFACE_SOURCE)
	git archive $(INTERFACE_RELEASE) | tar -x -C $(INTERFACE_SOURCE)
	$(MAKE) -C $(INTERFACE_SOURCE) tile-final tile-views > $(INTERFACE_SOURCE).log 2>&1
	$(MAKE) -C $(INTERFACE_SOURCE) engine-final >> $(INTERFACE_SOURCE).log 2>&1

engine-interface: $(INTERFACE_DEF) build/engine/results/ihp-sg13g2/engine/base/6_final.def
	signoff run signoff/engine_interface.toml --only frozen --out build/signoff/engine_interface -v

# The abstract of release 1.2's DEF against the hand-off one: equal but for
# the pins' antenna figures, which follow the wiring inside.
interface-lef: $(INTERFACE_DEF)
	mkdir -p $(INTERFACE_LEF_DIR)
	$(MAKE) --no-print-directory handoff-lef-only HANDOFF_LEF_DEF=$(INTERFACE_DEF) VIEWS_DIR=$(INTERFACE_LEF_DIR) \
	  VIEWS_WORK=$(INTERFACE_LEF_DIR)/work
	$(PYTHON) scripts/lef_compare.py $(INTERFACE_LEF_DIR)/mce_engine.lef build/handoff/mce_engine.lef
	awk '!done && $$1 == "RECT" {$$2 = $$2 + 1; done = 1} {print}' build/handoff/mce_engine.lef \
	  > $(INTERFACE_LEF_DIR)/moved.lef
	if $(PYTHON) scripts/lef_compare.py $(INTERFACE_LEF_DIR)/mce_engine.lef $(INTERFACE_LEF_DIR)/moved.lef; then \
	  echo "the comparison passed a LEF with one shape moved"; exit 1; fi
	@echo "the hand-off LEF equals release 1.2's but for the pins' antenna figures, and one moved shape fails"

# TILE ABSTRACT AGAINST RELEASE 1.3
# Release 1.3 (commit 15532c3, tile T05) is rebuilt from its commit in a
# folder of its own. The new tile's abstract must keep T05's outline, signal
# pins, pin order and blockages, while its supply pins must differ from T05's
# and lie on Metal5 alone.
ABSTRACT_RELEASE := 15532c3
ABSTRACT_SOURCE := build/release_1_3
ABSTRACT_OLD := $(ABSTRACT_SOURCE)/build/tile/views/mce_tile.lef
ABSTRACT_NEW := build/tile/views/mce_tile.lef
ABSTRACT_DIR := build/tile_abstract
ABSTRACT_COMPARE = $(PYTHON) scripts/lef_compare.py --supplies changed --supply-layers Metal5

.PHONY: tile-abstract

# Variables set on the command line are not passed to the rebuild, so that
# its layout runs at the release's own tile thread count and comes out
# hash-equal.
$(ABSTRACT_OLD): MAKEOVERRIDES :=
$(ABSTRACT_OLD):
	rm -rf $(ABSTRACT_SOURCE)
	mkdir -p $(ABSTRACT_SOURCE)
	git archive $(ABSTRACT_RELEASE) | tar -x -C $(ABSTRACT_SOURCE)
	$(MAKE) -C $(ABSTRACT_SOURCE) tile-final tile-views > $(ABSTRACT_SOURCE).log 2>&1 || { tail -20 $(ABSTRACT_SOURCE).log; false; }

# Bad inputs from the new abstract: the first signal pin shape moved, the
# first blockage shape shrunk, and T05's own abstract, whose supplies are
# not new. Each must fail with its own message.
tile-abstract: $(ABSTRACT_OLD)
	test -s $(ABSTRACT_NEW) || { echo "no abstract at $(ABSTRACT_NEW)"; exit 1; }
	mkdir -p $(ABSTRACT_DIR)
	$(ABSTRACT_COMPARE) $(ABSTRACT_OLD) $(ABSTRACT_NEW)
	awk '$$1 == "PIN" || $$1 == "OBS" {signal = 0} $$1 == "USE" {signal = $$2 == "SIGNAL"} \
	  !done && signal && $$1 == "RECT" {$$2 = $$2 + 1; done = 1} {print}' $(ABSTRACT_NEW) > $(ABSTRACT_DIR)/pin_moved.lef
	awk '$$1 == "OBS" {blockage = 1} !done && blockage && $$1 == "RECT" {$$4 = $$4 - 1; done = 1} {print}' \
	  $(ABSTRACT_NEW) > $(ABSTRACT_DIR)/obs_changed.lef
	cp $(ABSTRACT_OLD) $(ABSTRACT_DIR)/release_1_3.lef
	for case in pin_moved:'signal pin' obs_changed:'blockages differ' release_1_3:'supply pin .* unchanged'; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  ! cmp -s $(ABSTRACT_NEW) $(ABSTRACT_DIR)/$$name.lef || { echo "$$name.lef is the new abstract unchanged"; exit 1; }; \
	  if $(ABSTRACT_COMPARE) $(ABSTRACT_OLD) $(ABSTRACT_DIR)/$$name.lef > $(ABSTRACT_DIR)/$$name.log 2>&1; then \
	    echo "the comparison passed $$name.lef"; exit 1; fi; \
	  grep -E "^LEF FAIL: .*$$message" $(ABSTRACT_DIR)/$$name.log || { echo "$$name.lef failed without the message '$$message'"; \
	    cat $(ABSTRACT_DIR)/$$name.log; exit 1; }; \
	done
	@echo "the new abstract keeps T05's outline, signal pins and blockages, its supplies are new and on Metal5, and each bad input fails"

# POWER, CELLS AND BANK HOLD BY KIND
# From the sign-off command's outputs of one run of both levels: the power at
# the workload and the placed cells split by kind, and the hold of each bank
# input split into what the bank asks and what its channel gives, at both
# corners.
SPLIT_OUT ?= build/split
SPLIT_ENGINE ?= build/signoff/engine
SPLIT_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  build/tile/views/mce_tile_slow.lib
SPLIT_FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
  build/tile/views/mce_tile_fast.lib

.PHONY: split
split:
	mkdir -p $(SPLIT_OUT)
	$(PYTHON) scripts/cell_power_split.py --engine $(SPLIT_ENGINE) --tile build/signoff/tile \
	  --rst $(SPLIT_OUT)/split.rst > $(SPLIT_OUT)/split.log
	for corner in slow fast; do \
	  case $$corner in slow) libs="$(SPLIT_SLOW_LIBS)"; spef=slow_1p08V_125C;; fast) libs="$(SPLIT_FAST_LIBS)"; spef=fast_1p32V_m40C;; esac; \
	  BH_CORNER=$$corner BH_LIBS="$$libs" BH_ODB=$(SPLIT_ENGINE)/layout/final.odb \
	  BH_SPEF=$(SPLIT_ENGINE)/parasitics/$$spef.spef BH_SDC=constraints/engine_func.sdc \
	  BH_OUT=$(SPLIT_OUT)/bank_hold_$$corner.tsv $(OPENROAD) -threads 4 -exit -no_init scripts/bank_hold.tcl \
	  > $(SPLIT_OUT)/bank_hold_$$corner.log 2>&1 || { tail -5 $(SPLIT_OUT)/bank_hold_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/bank_hold_summary.py slow=$(SPLIT_OUT)/bank_hold_slow.tsv fast=$(SPLIT_OUT)/bank_hold_fast.tsv \
	  | tee $(SPLIT_OUT)/bank_hold.txt

clean-bench:
	rm -rf build/bench

-include tools/tile.mk
-include tools/engine.mk
-include tools/sim.mk
-include tools/handoff.mk
-include tools/engine_eqcheck.mk
-include tools/engine_eco.mk
-include tools/views.mk
-include tools/net_eqcheck.mk
