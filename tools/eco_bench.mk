# LOCKED BENCH ON THE RATE LIMIT ECO
# Release 1.2's bench and model, as locked in tb/ and model/, against the ECO's patched RTL ($(ECO_RTL), from
# make eco-src), built as sign-off builds a bench: the same Verilator options, and the SRAM and clock gate
# models of tb/macros and tb/cells. The runs are the locked design.json's, with +period_ns of its first clock.
# Every run must pass except the register test, which may fail only on its three CONTROL readbacks of the
# new bits (15:12 and 7:2): scripts/check_locked_bench.py judges the logs.
#
# ECO_LOCKED_NETLIST puts a netlist of the ECO in place of the RTL. The bench still needs the patched package
# tsu_pkg.sv for its types, and the netlist needs models of the kit's cells in ECO_LOCKED_CELLS. That path has
# not been run yet (no netlist of the ECO exists so far).
ECO_LOCKED_DIR := $(BUILD)/eco/rate_limit/locked_bench
ECO_LOCKED_NETLIST ?=
ECO_LOCKED_CELLS ?=
ECO_LOCKED_DUT = $(if $(ECO_LOCKED_NETLIST),$(ECO_SRC)/rtl/tsu_pkg.sv $(ECO_LOCKED_CELLS) $(ECO_LOCKED_NETLIST),$(ECO_RTL))
ECO_LOCKED_BENCH := model/tsu_model_pkg.sv tb/tsu_tb_pkg.sv tb/tsu_tb.sv
ECO_LOCKED_MODELS := $(sort $(wildcard tb/macros/*.sv)) tb/cells/ICGx1_ASAP7_75t_R.sv
ECO_LOCKED_CHECK := scripts/check_locked_bench.py
ECO_LOCKED_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
  --top-module tsu_tb -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000

.PHONY: eco-locked-bench
eco-locked-bench: $(ECO_LOCKED_DIR)/obj/bench $(ECO_LOCKED_CHECK) design.json
	rm -f $(ECO_LOCKED_DIR)/run.*
	period=$$(python3 $(ECO_LOCKED_CHECK) --period --design design.json) && \
	python3 $(ECO_LOCKED_CHECK) --runs --design design.json | while read -r args; do \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  echo "$(ECO_LOCKED_DIR)/obj/bench +verilator+seed+1 $$args +period_ns=$$period" > "$(ECO_LOCKED_DIR)/run.$$name.log.cmd"; \
	  prlimit --fsize=50000000 --core=0 --stack=1000000000 $(ECO_LOCKED_DIR)/obj/bench +verilator+seed+1 $$args \
	    +period_ns=$$period > "$(ECO_LOCKED_DIR)/run.$$name.log" 2>&1; \
	  echo $$? > "$(ECO_LOCKED_DIR)/run.$$name.rc"; \
	done
	python3 $(ECO_LOCKED_CHECK) $(ECO_LOCKED_DIR) --design design.json > $(ECO_LOCKED_DIR)/check.txt; \
	  status=$$?; cat $(ECO_LOCKED_DIR)/check.txt; exit $$status

# The bench is rebuilt whenever the dut, the locked bench or the models change, or the dut is switched.
$(ECO_LOCKED_DIR)/dut.list: FORCE
	@mkdir -p $(@D)
	@echo '$(ECO_LOCKED_DUT)' | cmp -s - $@ || echo '$(ECO_LOCKED_DUT)' > $@

$(ECO_LOCKED_DIR)/obj/bench: $(ECO_LOCKED_DIR)/dut.list $(ECO_LOCKED_DUT) $(ECO_LOCKED_BENCH) $(ECO_LOCKED_MODELS)
	rm -rf $(ECO_LOCKED_DIR)/obj
	$(ECO_LOCKED_VERILATOR) --Mdir $(ECO_LOCKED_DIR)/obj $(ECO_LOCKED_MODELS) $(ECO_LOCKED_DUT) $(ECO_LOCKED_BENCH) \
	  > $(ECO_LOCKED_DIR)/compile.log 2>&1 || { tail -20 $(ECO_LOCKED_DIR)/compile.log; exit 1; }
	$(MAKE) -s -C $(ECO_LOCKED_DIR)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(ECO_LOCKED_DIR)/build.log 2>&1 || { tail -20 $(ECO_LOCKED_DIR)/build.log; exit 1; }
