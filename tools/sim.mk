# SIMULATOR
# The bench in Poppy, four-state: X stays X, so a control output that is
# unknown after reset fails the bench's own X checks.
POPPY_FILES := -f tb/files.f +define+FUNCTIONAL $(SRAM_MODELS)
FOURSTATE_RUNS := reset_min core_reset workload

.PHONY: fourstate bench-poppy

FOURSTATE_DIR ?= build/fourstate

fourstate:
	mkdir -p $(FOURSTATE_DIR)
	for test in $(FOURSTATE_RUNS); do \
	  poppy sim $(POPPY_FILES) --top mce_tb +test=$$test +period_ns=7.518 \
	    > $(FOURSTATE_DIR)/$$test.log 2>&1 || { tail -20 $(FOURSTATE_DIR)/$$test.log; exit 1; }; \
	  grep -q '^BENCH PASS' $(FOURSTATE_DIR)/$$test.log || { tail -20 $(FOURSTATE_DIR)/$$test.log; exit 1; }; \
	  echo "four-state $$test: BENCH PASS"; \
	done

bench-poppy:
	mkdir -p build/fourstate
	for test in $(BENCH_RUNS); do \
	  poppy sim $(POPPY_FILES) --top mce_tb +test=$$test +period_ns=7.518 \
	    > build/fourstate/$$test.log 2>&1 && grep -q '^BENCH PASS' build/fourstate/$$test.log \
	    || { echo "FAIL $$test"; exit 1; }; \
	done
