# Rule that runs the simulator for the primitive rate test at three and four plane lanes. The top-level Makefile
# sets BUILD and RTL and includes this file.

LANE_RATE_SIM := poppy sim --threads 4 --seed 1
LANE_RATE_DIR := $(BUILD)/lane_rate
LANE_RATE_MODELS := tb/cells/ICGx1_ASAP7_75t_R.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x28.sv
LANE_RATE_LANES ?= 3 4

# PRIMITIVE RATE
# One simulation per lane count, one after the other, so that no more than four threads run. Every lane
# count's log must end in its PASS line with a clean exit.
.PHONY: lane-rate
lane-rate: tests/lane_rate_tb.sv $(RTL) $(LANE_RATE_MODELS)
	@status=0; for lanes in $(LANE_RATE_LANES); do \
	  mkdir -p $(LANE_RATE_DIR)/lanes_$$lanes; \
	  ( cd $(LANE_RATE_DIR)/lanes_$$lanes && /usr/bin/time -f %e -o sim.time $(LANE_RATE_SIM) --top lane_rate_tb \
	    -G LANES=$$lanes $(abspath tests/lane_rate_tb.sv $(RTL) $(LANE_RATE_MODELS)) > sim.log 2>&1; \
	    echo "exit $$?" >> sim.log ); \
	  log=$(LANE_RATE_DIR)/lanes_$$lanes/sim.log; \
	  grep -e '^RATE' -e '^RUNS' -e '^FAIL' -e '^PASS' $$log; \
	  grep -q '^exit 0' $$log && grep -q '^PASS lane_rate' $$log && ! grep -q '^FAIL' $$log \
	    || { tail -n 3 $$log; status=1; }; \
	done; exit $$status
