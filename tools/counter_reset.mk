# Rule that runs the simulator for the counter reset bench on the RTL. The top-level Makefile sets BUILD and RTL
# and includes this file after tools/dft.mk, whose bench models it reuses.

COUNTER_SIM := poppy sim --threads 4 --seed 1
COUNTER_DIR := $(BUILD)/counter_reset

# COUNTERS AFTER A GPU_CLK RESET
.PHONY: counter-reset
counter-reset: tests/counter_reset_tb.sv $(DFT_BENCH_MODELS) $(RTL)
	@mkdir -p $(COUNTER_DIR)
	cd $(COUNTER_DIR) && $(COUNTER_SIM) --top counter_reset_tb $(abspath tests/counter_reset_tb.sv $(RTL) \
	  $(DFT_BENCH_MODELS)) > sim.log 2>&1; status=$$?; \
	  grep -e '^COUNTS' -e '^OUTPUT' -e '^FAIL' -e '^PASS' -e 'FAIL counter reset' sim.log; \
	  test $$status -eq 0 && grep -q '^PASS counter reset' sim.log
