# METAL-ONLY ECO
# A list of connections to break and make on placed cells, applied to a
# release's routed DEF. Only the nets that it touches are routed again, on
# ECO_LAYERS, and every other wire and cell stays as the base has it. The
# flow's final report and GDS merge then run on the result in ECO_BUILD.
ECO_BASE ?= build/engine/results/ihp-sg13g2/engine/base/6_final.def
ECO_FILE ?=
ECO_BUILD ?= build/engine_eco
ECO_LAYERS ?= Metal1 Via1 Metal2 Via2 Metal3
ECO_MAX_FANOUT ?= 8
ECO_SIGNOFF ?=
ECO_SPARE_PREFIX ?= spare_
ECO_MOVE_CELL ?=

ECO_BASE_RESULTS := $(patsubst %/,%,$(dir $(ECO_BASE)))
ECO_TILE_SOURCE ?= $(patsubst %/results/ihp-sg13g2/engine/base,%,$(ECO_BASE_RESULTS))/tile_views
ECO_INPUTS := $(ECO_BUILD)/inputs
ECO_WORK := $(ECO_BUILD)/eco
ECO_RESULTS := $(ECO_BUILD)/results/ihp-sg13g2/engine/base
ECO_LOGS := $(ECO_BUILD)/logs/ihp-sg13g2/engine/base
ECO_REPORTS := $(ECO_BUILD)/reports/ihp-sg13g2/engine/base
ECO_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_LEFS = $(ECO_PLATFORM)/lef/sg13g2_tech.lef $(ECO_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(ECO_INPUTS)/mce_tile.lef
ECO_LAYPNR = $(LAYPNR) -threads 4 -exit -no_init
ECO_DEF_TOOL := $(PYTHON) flow/engine/eco_def.py
ECO_CASES := $(wildcard tests/cases/eco/reject_*.eco)

.PHONY: engine-eco engine-eco-bad engine-eco-reject engine-eco-flow

# INPUTS
# Copies of the base, the ECO file and the layer list, refreshed only when
# their content changes, so that each stage redoes only what an edit reaches.
# A copy whose source is gone is removed.
ECO_GOALS ?= $(filter engine-eco engine-eco-bad engine-eco-reject engine-eco-branch-bad,$(MAKECMDGOALS))
eco-sync = if [ -f $(1) ]; then cmp -s $(1) $(2) || cp $(1) $(2); else rm -f $(2); fi
ifneq ($(ECO_GOALS),)
  $(shell mkdir -p $(ECO_INPUTS); \
    $(call eco-sync,$(ECO_BASE),$(ECO_INPUTS)/base.def); \
    $(call eco-sync,$(ECO_BASE_RESULTS)/6_1_fill.sdc,$(ECO_INPUTS)/6_1_fill.sdc); \
    $(call eco-sync,$(ECO_BASE_RESULTS)/6_final.sdc,$(ECO_INPUTS)/6_final.sdc); \
    $(call eco-sync,$(ECO_TILE_SOURCE)/mce_tile.lef,$(ECO_INPUTS)/mce_tile.lef); \
    $(if $(ECO_FILE),$(call eco-sync,$(ECO_FILE),$(ECO_INPUTS)/edits.eco),rm -f $(ECO_INPUTS)/edits.eco); \
    echo "$(ECO_LAYERS)" | cmp -s - $(ECO_INPUTS)/layers.txt || echo "$(ECO_LAYERS)" > $(ECO_INPUTS)/layers.txt)
endif

# The flow's own steps run in a second make with ENGINE_BUILD set to the ECO
# build, where the engine make include copies the tile views; the ECO's rules
# stay out of that make, which defines the same files.
ECO_FLOW = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ENGINE_BUILD=$(ECO_BUILD) \
  ENGINE_TILE_SOURCE=$(ECO_TILE_SOURCE) engine-eco-flow

engine-eco-flow:
	$(ENGINE_ORFS) $(ECO_FLOW_TARGET)

ifneq ($(abspath $(ENGINE_BUILD)),$(abspath $(ECO_BUILD)))

$(addprefix $(ECO_INPUTS)/,base.def 6_1_fill.sdc 6_final.sdc mce_tile.lef):
	@echo "missing $@: ECO_BASE ($(ECO_BASE)) must be a routed release's final DEF, with its results and tile views"; exit 1

$(ECO_INPUTS)/edits.eco:
	@echo "missing $@: no ECO_FILE ($(ECO_FILE))"; exit 1

# EDITS
# The base with the ECO's connections, and the nets that changed with their
# pins.
$(ECO_WORK)/patched.def $(ECO_WORK)/nets.txt $(ECO_WORK)/branches.txt &: $(ECO_INPUTS)/base.def \
  $(ECO_INPUTS)/edits.eco $(ECO_INPUTS)/layers.txt $(ECO_INPUTS)/mce_tile.lef flow/engine/eco_def.py
	mkdir -p $(ECO_WORK)
	$(ECO_DEF_TOOL) patch --base $(ECO_INPUTS)/base.def --eco $(ECO_INPUTS)/edits.eco --lef $(ECO_LEFS) \
	  --layers $$(cat $(ECO_INPUTS)/layers.txt) --max-fanout $(ECO_MAX_FANOUT) --out $(ECO_WORK)/patched.def \
	  --nets $(ECO_WORK)/nets.txt --branches $(ECO_WORK)/branches.txt > $(ECO_WORK)/patch.log
	cat $(ECO_WORK)/patch.log

# ROUTE OF THE TOUCHED NETS
# The session writes under other names and fails on any antenna or router
# violation, so that only a clean route is kept.
$(ECO_WORK)/routed.def $(ECO_WORK)/counts.json &: $(ECO_WORK)/patched.def $(ECO_WORK)/nets.txt \
  $(ECO_WORK)/branches.txt flow/engine/eco.tcl
	rm -f $(ECO_WORK)/routed.def $(ECO_WORK)/counts.json
	ECO_LEFS="$(ECO_LEFS)" ECO_DEF=$(ECO_WORK)/patched.def ECO_NETS=$(ECO_WORK)/nets.txt \
	  ECO_BRANCHES=$(ECO_WORK)/branches.txt \
	  ECO_LAYERS="$$(cat $(ECO_INPUTS)/layers.txt)" ECO_DRC=$(ECO_WORK)/drc.rpt \
	  ECO_COUNTS=$(ECO_WORK)/counts.tmp.json ECO_ROUTED_DEF=$(ECO_WORK)/routed.tmp.def \
	  $(ECO_LAYPNR) flow/engine/eco.tcl > $(ECO_WORK)/route.log 2>&1; status=$$?; \
	  grep '^eco:' $(ECO_WORK)/route.log; \
	  if [ $$status -ne 0 ]; then tail -5 $(ECO_WORK)/route.log; exit 1; fi
	mv $(ECO_WORK)/counts.tmp.json $(ECO_WORK)/counts.json
	mv $(ECO_WORK)/routed.tmp.def $(ECO_WORK)/routed.def

# SPLICE
# The touched nets' new wiring in the base DEF, which must then differ from
# the base in those nets alone.
$(ECO_WORK)/spliced.def: $(ECO_WORK)/routed.def $(ECO_INPUTS)/base.def flow/engine/eco_def.py
	$(ECO_DEF_TOOL) splice --base $(ECO_INPUTS)/base.def --routed $(ECO_WORK)/routed.def --lef $(ECO_LEFS) \
	  --nets $(ECO_WORK)/nets.txt --branches $(ECO_WORK)/branches.txt --out $@.tmp
	mv $@.tmp $@

# FINAL DATABASE, REPORT AND GDS
# The spliced DEF becomes the fill step's database of the ECO build, and the
# flow's own final report and GDS merge run on it there.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_WORK)/spliced.def flow/engine/eco_database.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	ECO_LEFS="$(ECO_LEFS)" ECO_DEF=$(ECO_WORK)/spliced.def ECO_ODB=$@.tmp \
	  $(ECO_LAYPNR) flow/engine/eco_database.tcl > $(ECO_LOGS)/6_1_fill.log 2>&1 || \
	  { tail -5 $(ECO_LOGS)/6_1_fill.log; exit 1; }
	mv $@.tmp $@

$(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc: $(ECO_RESULTS)/%: $(ECO_INPUTS)/%
	mkdir -p $(ECO_RESULTS)
	cp $< $@

$(ECO_LOGS)/6_report.log: $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) ECO_FLOW_TARGET=do-6_report

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v: $(ECO_LOGS)/6_report.log

$(ECO_RESULTS)/6_final.gds: $(ECO_LOGS)/6_report.log
	$(ECO_FLOW) ECO_FLOW_TARGET=do-gds

# FIGURES
# Nets rerouted, wire per layer, the layers changed and the checks' counts.
# The GDS's vias are checked against the DEF's: the merge drops signal vias,
# with warnings only, when it finds no LEF beside the DEF.
$(ECO_REPORTS)/eco_figures.tsv: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $(ECO_WORK)/counts.json \
  $(ECO_BASE_RESULTS)/6_final.gds flow/engine/eco_def.py
	mkdir -p $(ECO_REPORTS)
	$(ECO_DEF_TOOL) figures --base $(ECO_INPUTS)/base.def --final $(ECO_RESULTS)/6_final.def --lef $(ECO_LEFS) \
	  --nets $(ECO_WORK)/nets.txt --branches $(ECO_WORK)/branches.txt --per-net $(ECO_REPORTS)/eco_nets.tsv --layers $$(cat $(ECO_INPUTS)/layers.txt) --counts $(ECO_WORK)/counts.json \
	  --base-gds $(ECO_BASE_RESULTS)/6_final.gds --gds $(ECO_RESULTS)/6_final.gds --out $@.tmp
	mv $@.tmp $@

engine-eco: $(ECO_REPORTS)/eco_figures.tsv $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v

# FROZEN CHECK, BAD INPUT
# The ECO's final DEF with one cell moved by a placement site: the first
# spare, or the named cell, or else the first cell of the ECO file. The
# sign-off command's frozen check must fail on that cell and on nothing else.
# The configuration takes the ECO build's folder from its eco_build entry,
# so the folder of the bad run links every file of the ECO build but the
# moved DEF.
ECO_BAD := $(ECO_BUILD)/frozen_bad
ECO_BAD_RESULTS := $(ECO_BAD)/results/ihp-sg13g2/engine/base
ECO_BAD_SIGNOFF ?= $(ECO_BAD)/signoff

engine-eco-bad: $(ECO_RESULTS)/6_final.def $(ECO_INPUTS)/base.def
	rm -rf $(ECO_BAD)
	mkdir -p $(ECO_BAD)
	for entry in $(filter-out $(ECO_BAD),$(wildcard $(ECO_BUILD)/*)); do cp -al $$entry $(ECO_BAD)/ || exit 1; done
	rm -f $(ECO_BAD_RESULTS)/6_final.def
	$(ECO_DEF_TOOL) move --input $< --eco $(ECO_INPUTS)/edits.eco --prefix $(ECO_SPARE_PREFIX) \
	  $(if $(ECO_MOVE_CELL),--instance '$(ECO_MOVE_CELL)') \
	  --out $(ECO_BAD_RESULTS)/6_final.def --record $(ECO_BAD)/moved.txt
	signoff run $(ECO_SIGNOFF) --only frozen -D eco_build=$(ECO_BAD) --out $(ECO_BAD_SIGNOFF) \
	  > $(ECO_BAD)/signoff.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|ERROR) |SIGNOFF' $(ECO_BAD)/signoff.log; \
	  if [ $$status -eq 0 ]; then echo "the frozen check passed a moved cell"; exit 1; fi; \
	  if [ $$status -ne 1 ]; then echo "the sign-off command did not run the frozen check"; exit 1; fi
	$(ECO_DEF_TOOL) verdict --report $(ECO_BAD_SIGNOFF)/report.json --check frozen --record $(ECO_BAD)/moved.txt

# BRANCH, BAD INPUT
# A routed DEF whose first branch net came back without its new wiring must
# be refused by the splice.
.PHONY: engine-eco-branch-bad
engine-eco-branch-bad: $(ECO_WORK)/routed.def $(ECO_WORK)/branches.txt
	mkdir -p $(ECO_BUILD)/branch_bad
	$(ECO_DEF_TOOL) unroute --input $(ECO_WORK)/routed.def --branches $(ECO_WORK)/branches.txt \
	  --out $(ECO_BUILD)/branch_bad/routed.def
	@if $(ECO_DEF_TOOL) splice --base $(ECO_INPUTS)/base.def --routed $(ECO_BUILD)/branch_bad/routed.def \
	  --lef $(ECO_LEFS) --nets $(ECO_WORK)/nets.txt --branches $(ECO_WORK)/branches.txt \
	  --out $(ECO_BUILD)/branch_bad/spliced.def > $(ECO_BUILD)/branch_bad/splice.log 2>&1; then \
	  echo "the splice took a branch without its wiring"; exit 1; fi
	grep -q 'was not routed' $(ECO_BUILD)/branch_bad/splice.log || { cat $(ECO_BUILD)/branch_bad/splice.log; exit 1; }
	@echo "the splice refused a branch without its wiring: $$(tail -1 $(ECO_BUILD)/branch_bad/splice.log)"

# ECO FILES, BAD INPUT
# Each case names what its rejection must say on its first line. The cases'
# nets and cells are picked from the base by the property that each case
# needs, because a new layout renames nets and moves loads.
ECO_REJECT_SCRIPT ?= scripts/eco_reject_cases.py
ECO_REJECT_CASES := $(ECO_BUILD)/cases

engine-eco-reject: $(ECO_INPUTS)/base.def $(ECO_INPUTS)/mce_tile.lef $(ECO_CASES) $(ECO_REJECT_SCRIPT) flow/engine/eco_def.py
	@test -n "$(ECO_CASES)" || { echo "no case in tests/cases/eco"; exit 1; }
	rm -rf $(ECO_BUILD)/reject $(ECO_REJECT_CASES)
	mkdir -p $(ECO_BUILD)/reject
	$(PYTHON) $(ECO_REJECT_SCRIPT) --base $(ECO_INPUTS)/base.def --lef $(ECO_LEFS) --prefix $(ECO_SPARE_PREFIX) \
	  --max-fanout $(ECO_MAX_FANOUT) --out $(ECO_REJECT_CASES) $(ECO_CASES)
	@for case in $(addprefix $(ECO_REJECT_CASES)/,$(notdir $(ECO_CASES))); do \
	  name=$$(basename $$case .eco); expected=$$(sed -n '1s/^# expect: //p' $$case); \
	  if [ -z "$$expected" ]; then echo "$$case: no expected message"; exit 1; fi; \
	  if $(ECO_DEF_TOOL) patch --base $(ECO_INPUTS)/base.def --eco $$case --lef $(ECO_LEFS) --layers $(ECO_LAYERS) \
	    --max-fanout $(ECO_MAX_FANOUT) --out $(ECO_BUILD)/reject/$$name.def --nets $(ECO_BUILD)/reject/$$name.txt \
	    --branches $(ECO_BUILD)/reject/$$name.branches > $(ECO_BUILD)/reject/$$name.log 2>&1; then \
	    echo "$$case: accepted"; exit 1; fi; \
	  grep -q -F "$$expected" $(ECO_BUILD)/reject/$$name.log || { echo "$$case: rejected for another reason"; \
	    cat $(ECO_BUILD)/reject/$$name.log; exit 1; }; \
	  echo "$$case: $$(tail -1 $(ECO_BUILD)/reject/$$name.log)"; \
	done
	rm -f $(ECO_BUILD)/reject/*.def

endif

# CHECKS ON THE ECO'S ENGINE
# The project's own checks, run on the ECO's routed netlist in folders of the
# ECO build.
.PHONY: eco-scan-chains eco-scan-sim eco-scan-sim-bad eco-eqcheck eco-spares

ECO_CHAINS := $(ECO_REPORTS)/scan_chains.rpt
ECO_SCAN := $(ECO_BUILD)/scan_sim
ECO_SCAN_LENGTHS = $(shell awk 'FNR == NR { tile[$$2] = $$4; next } FNR > 1 { \
  printf "+length%d=%d ", $$1, $$6 + ($$3 == "-" ? 0 : tile[$$4] + tile[$$5]) }' \
  $(ENGINE_TILE_CHAINS) FS='\t' $(1))

# The chains as the ECO's netlist has them, traced from each scan input.
$(ECO_CHAINS): $(ECO_RESULTS)/6_final.v scripts/scan_chains.py
	mkdir -p $(ECO_REPORTS)
	$(PYTHON) scripts/scan_chains.py $< --out $@.tmp
	mv $@.tmp $@

eco-scan-chains: $(ECO_CHAINS)
	@cat $(ECO_CHAINS)

eco-scan-sim: $(ECO_RESULTS)/6_final.v $(ECO_CHAINS) $(ENGINE_SCAN)/cells.v scripts/engine_scan_tb.sv
	mkdir -p $(ECO_SCAN)
	poppy sim --top engine_scan_tb --seed 1 --threads 4 --build-threads 4 -nospecify -DFUNCTIONAL \
	  $(call ECO_SCAN_LENGTHS,$(ECO_CHAINS)) $(ENGINE_SCAN_SOURCES) $< \
	  > $(ECO_SCAN)/sim.log 2>&1; status=$$?; grep '^SCAN' $(ECO_SCAN)/sim.log; exit $$status

# The same netlist with the base's chain lengths must fail on a chain that
# gained or lost a register.
eco-scan-sim-bad: $(ECO_RESULTS)/6_final.v $(ECO_CHAINS) $(ENGINE_CHAINS) $(ENGINE_SCAN)/cells.v
	mkdir -p $(ECO_SCAN)
	poppy sim --top engine_scan_tb --seed 1 --threads 4 --build-threads 4 -nospecify -DFUNCTIONAL \
	  $(call ECO_SCAN_LENGTHS,$(ENGINE_CHAINS)) $(ENGINE_SCAN_SOURCES) $< \
	  > $(ECO_SCAN)/sim_bad.log 2>&1; status=$$?; grep '^SCAN' $(ECO_SCAN)/sim_bad.log; \
	  if [ $$status -eq 0 ]; then echo "the scan shift passed the base's chain lengths"; exit 1; fi
	grep -q '^SCAN FAIL' $(ECO_SCAN)/sim_bad.log || { echo "the scan shift did not reach its check"; exit 1; }
	echo "the scan shift failed on the base's chain lengths as expected"

# The ECO's netlist against the RTL in rtl/, into which an ECO's change is
# rolled before its run.
eco-eqcheck: $(ECO_RESULTS)/6_final.v
	$(MAKE) --no-print-directory engine-eqcheck ENGINE_EQ=$(ECO_BUILD)/eqcheck ENGINE_EQ_NETLIST=$(ECO_RESULTS)/6_final.v

eco-spares: $(ECO_RESULTS)/6_final.def scripts/spare_figures.py
	$(PYTHON) scripts/spare_figures.py --def $< --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --synth $(ECO_BUILD)/synth/mce_engine.v --full-reach 350 --small-reach 150 > $(ECO_REPORTS)/spares.txt; \
	  status=$$?; cat $(ECO_REPORTS)/spares.txt; exit $$status

# PICTURE
# The ECO's area with its new nets, branches and cells.
.PHONY: eco-picture
eco-picture: $(ECO_RESULTS)/6_final.def $(ECO_WORK)/branches.txt flow/engine/eco_picture.tcl flow/common/cell_view.tcl
	mkdir -p $(ECO_REPORTS)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(ECO_LEFS)" PICTURE_DEF=$< PICTURE_OUT=$(abspath doc/pictures/engine_eco.png) \
	  PICTURE_NEW_NETS="$$(sed -n 's/^net //p' $(ECO_INPUTS)/edits.eco | tr '\n' ' ')" \
	  PICTURE_BRANCH_NETS="$$(cut -d' ' -f1 $(ECO_WORK)/branches.txt | tr '\n' ' ')" \
	  PICTURE_CELLS="$$(sed -n 's/^\(break\|make\) \(spare_[^ ]*\) .*/\2/p' $(ECO_INPUTS)/edits.eco | sort -u | tr '\n' ' ')" \
	  $(OPENROAD) -threads 4 -no_init flow/engine/eco_picture.tcl > $(ECO_REPORTS)/eco_picture.log 2>&1
	test -s doc/pictures/engine_eco.png
