# READ SELECT EQUIVALENCE
# The engine's RTL against release 1.2.1's RTL, tiles and banks compared at
# their pins. eqcheck reads word cells in the golden only, so the RTL is
# lowered to generic gates by the first steps of synthesis, and a strict job
# proves that lowering against the RTL's own reference. The release's RTL is
# rtl/ of commit 320f350 (release 1.2's with eco/run_done/rtl.patch applied)
# with the APB slave of rtl/, whose reset release has changed since; the
# reset bench checks that change.
NET_EQ ?= build/net_eqcheck
NET_EQ_BAD ?= build/net_eqcheck_bad
NET_EQ_BAD_COPY ?= build/net_eqcheck_bad_rtl
NET_EQ_RELEASE := 320f350
NET_EQ_LIBS = $(1)/in/cells.lib $(1)/in/bank.lib $(1)/in/tile.lib
NET_EQ_SOURCES := $(ENGINE_RTL) tools/net_eqcheck.yaml tools/net_eqcheck_lowering.yaml tools/net_eqcheck_hints.py \
  tools/net_eqcheck_registers.py tools/eqcheck_report.py

# The bad copy's south half sends port 1's north tiles the wrong row.
NET_EQ_BREAK := s/select_cross_q\[p\]\[1\] <= 2'b01 << south_cross\[p\]\[1\];/select_cross_q[p][1] <= 2'b01 << (south_cross[p][1] ^ 1'(p == 1));/
NET_EQ_BREAK_POINT := u_tile[01]\.rd1_data\[[0-9]+\]

# Register names stay, so that the lowering pairs by name with the reference.
define NET_EQ_LOWER_SCRIPT
set out [lindex $$argv 0]
set libraries [lrange $$argv 1 3]
set sources [lrange $$argv 4 end]

foreach library $$libraries {
  read_liberty $$library
}
read_rtl -top mce_engine $$sources
set_register_policy keep
set_keep_registers
link_design mce_engine

synthesize -dump blast=$$out -stop_after blast
endef
export NET_EQ_LOWER_SCRIPT

.PHONY: net-eqcheck net-eqcheck-bad

# $(1) folder, $(2) folder of the RTL to prove
define net-eqcheck-inputs
test -s $(ENGINE_EQ_TILE) || { echo "no tile view $(ENGINE_EQ_TILE)"; exit 1; }
rm -rf $(1)
mkdir -p $(1)/in $(1)/release
git archive $(NET_EQ_RELEASE) rtl | tar -x -C $(1)/release
cp rtl/mce_apb.sv $(1)/release/rtl/mce_apb.sv
cp $(ENGINE_EQ_CELLS) $(1)/in/cells.lib
cp $(ENGINE_EQ_BANK) $(1)/in/bank.lib
cp $(ENGINE_EQ_TILE) $(1)/in/tile.lib
printf '%s\n' "$$NET_EQ_LOWER_SCRIPT" > $(1)/lower.tcl
gatesyn ref --threads 4 --top mce_engine $(addprefix --lib ,$(call NET_EQ_LIBS,$(1))) -o $(1)/in/release.v \
  --findings $(1)/release.findings $(addprefix $(1)/release/,$(ENGINE_RTL)) > $(1)/release_ref.log 2>&1 \
  || { tail -20 $(1)/release_ref.log; exit 1; }
gatesyn $(1)/lower.tcl $(1)/in/release.gates.v $(call NET_EQ_LIBS,$(1)) $(addprefix $(1)/release/,$(ENGINE_RTL)) \
  > $(1)/release_lower.log 2>&1 || { tail -20 $(1)/release_lower.log; exit 1; }
gatesyn $(1)/lower.tcl $(1)/in/rtl.gates.v $(call NET_EQ_LIBS,$(1)) $(addprefix $(2)/,$(ENGINE_RTL)) \
  > $(1)/rtl_lower.log 2>&1 || { tail -20 $(1)/rtl_lower.log; exit 1; }
$(PYTHON) tools/net_eqcheck_hints.py release.gates.v $(1)/in/hints.lec
cp tools/net_eqcheck.yaml $(1)/job.yaml
endef

net-eqcheck: $(NET_EQ_SOURCES)
	$(call net-eqcheck-inputs,$(NET_EQ),.)
	gatesyn ref --threads 4 --top mce_engine $(addprefix --lib ,$(call NET_EQ_LIBS,$(NET_EQ))) -o $(NET_EQ)/in/rtl.v \
	  --findings $(NET_EQ)/rtl.findings $(ENGINE_RTL) > $(NET_EQ)/rtl_ref.log 2>&1 || { tail -20 $(NET_EQ)/rtl_ref.log; exit 1; }
	cp tools/net_eqcheck_lowering.yaml $(NET_EQ)/lowering.yaml
	cd $$(realpath $(NET_EQ)) && eqcheck --config lowering.yaml > lowering.log 2>&1; \
	  status=$$?; grep Verdict lowering.log; exit $$status
	$(PYTHON) tools/eqcheck_report.py $(NET_EQ)/lowering_report.json
	cd $$(realpath $(NET_EQ)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep Verdict eqcheck.log; exit $$status
	$(PYTHON) tools/eqcheck_report.py $(NET_EQ)/eqcheck_report.json
	$(PYTHON) tools/net_eqcheck_registers.py $(NET_EQ)/in/release.v $(NET_EQ)/in/rtl.gates.v $(NET_EQ)/in/hints.lec \
	  --report $(NET_EQ)/eqcheck_report.json > $(NET_EQ)/registers.txt; status=$$?; cat $(NET_EQ)/registers.txt; exit $$status

# The same proof on the broken copy must find a difference at port 1 of a
# north tile.
net-eqcheck-bad: $(NET_EQ_SOURCES)
	rm -rf $(NET_EQ_BAD_COPY)
	mkdir -p $(NET_EQ_BAD_COPY)/rtl
	cp $(ENGINE_RTL) $(NET_EQ_BAD_COPY)/rtl/
	sed "$(NET_EQ_BREAK)" rtl/mce_net.sv > $(NET_EQ_BAD_COPY)/rtl/mce_net.sv
	! cmp -s rtl/mce_net.sv $(NET_EQ_BAD_COPY)/rtl/mce_net.sv
	$(call net-eqcheck-inputs,$(NET_EQ_BAD),$(NET_EQ_BAD_COPY))
	cd $$(realpath $(NET_EQ_BAD)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep Verdict eqcheck.log; \
	  if [ $$status -eq 0 ]; then echo "the check passed the broken RTL"; exit 1; fi
	$(PYTHON) tools/eqcheck_report.py $(NET_EQ_BAD)/eqcheck_report.json --difference-on '$(NET_EQ_BREAK_POINT)'
	echo "the check failed on the broken RTL as expected"
