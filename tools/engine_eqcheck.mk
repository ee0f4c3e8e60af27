# ENGINE EQUIVALENCE
# The routed netlist against the RTL, with scan_en held at 0, the scan outputs
# taken off both sides and the tiles and banks compared at their pins. eqcheck
# runs in the real folder with its inputs one folder below.
ENGINE_EQ ?= $(ENGINE_BUILD)/eqcheck
ENGINE_EQ_BAD ?= $(ENGINE_BUILD)/eqcheck_bad
ENGINE_EQ_NETLIST ?= $(ENGINE_RESULTS)/6_final.v
ENGINE_EQ_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ENGINE_EQ_CELLS := $(ENGINE_EQ_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ENGINE_EQ_BANK := $(ENGINE_EQ_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
ENGINE_EQ_TILE := $(ENGINE_TILE_VIEWS)/mce_tile_slow.lib
ENGINE_EQ_SOURCES := $(ENGINE_RTL) tools/engine_eqcheck.yaml tools/engine_eqcheck_netlist.py tools/eqcheck_report.py

# The tile's own proof holds scan_en at 0 and its RTL reads no scan_in, so
# each tile's scan_in pins are tied low in the copy, as the engine's RTL ties them.
ENGINE_EQ_EDITS := --remove-port scan_out --tie-pin mce_tile/scan_in

# The bad copy has one gate in the cone of apb_prdata[3], the nearest that has
# a dual on the same pins (nand and nor, and and or), swapped for that dual.
ENGINE_EQ_BREAK := apb_prdata[3]

.PHONY: engine-eqcheck engine-eqcheck-bad

# $(1) folder, $(2) more options of the netlist copy
define engine-eqcheck-inputs
test -s $(ENGINE_EQ_NETLIST) || { echo "no netlist $(ENGINE_EQ_NETLIST)"; exit 1; }
test -s $(ENGINE_EQ_TILE) || { echo "no tile view $(ENGINE_EQ_TILE)"; exit 1; }
rm -rf $(1)
mkdir -p $(1)/in
$(PYTHON) tools/engine_eqcheck_netlist.py $(ENGINE_EQ_NETLIST) $(1)/in/net.v $(ENGINE_EQ_EDITS) $(2) > $(1)/netlist.log
cat $(1)/netlist.log
gatesyn ref --threads 4 --top mce_engine --lib $(ENGINE_EQ_CELLS) --lib $(ENGINE_EQ_BANK) --lib $(ENGINE_EQ_TILE) \
  --remove-port scan_out -o $(1)/in/ref.v --findings $(1)/ref.findings $(ENGINE_RTL) > $(1)/ref.log 2>&1 \
  || { tail -20 $(1)/ref.log; exit 1; }
cp $(ENGINE_EQ_CELLS) $(1)/in/cells.lib
cp $(ENGINE_EQ_BANK) $(1)/in/bank.lib
cp $(ENGINE_EQ_TILE) $(1)/in/tile.lib
cp tools/engine_eqcheck.yaml $(1)/job.yaml
endef

engine-eqcheck: $(ENGINE_EQ_SOURCES)
	$(call engine-eqcheck-inputs,$(ENGINE_EQ))
	cd $$(realpath $(ENGINE_EQ)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep Verdict eqcheck.log; exit $$status
	$(PYTHON) tools/eqcheck_report.py $(ENGINE_EQ)/eqcheck_report.json

# The same check must prove a difference at the changed gate.
engine-eqcheck-bad: $(ENGINE_EQ_SOURCES)
	$(call engine-eqcheck-inputs,$(ENGINE_EQ_BAD),--break-before '$(ENGINE_EQ_BREAK)' --changed $(ENGINE_EQ_BAD)/changed.txt)
	cd $$(realpath $(ENGINE_EQ_BAD)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep Verdict eqcheck.log; \
	  if [ $$status -eq 0 ]; then echo "the check passed a broken netlist"; exit 1; fi
	$(PYTHON) tools/eqcheck_report.py $(ENGINE_EQ_BAD)/eqcheck_report.json --difference-at $$(cat $(ENGINE_EQ_BAD)/changed.txt)
	echo "the check failed on the broken netlist as expected"
