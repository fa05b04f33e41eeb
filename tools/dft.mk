# Rules that run the simulator for the scan shift test and the four-state reset check. The top-level Makefile
# sets BUILD, LAYOUT_DIR and RTL and includes this file.

DFT_SIM := poppy sim --threads 4 --seed 1
DFT_DIR := $(BUILD)/dft
DFT_DEF ?= $(LAYOUT_DIR)/place.def
DFT_NETLIST ?= $(DFT_DIR)/netlist.v
DFT_BENCH_MODELS := tb/cells/ICGx1_ASAP7_75t_R.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x28.sv

.PHONY: scan-sim xcheck

# NETLIST AND CELL MODELS
# Typical Liberty, since only the cells' functions are read.
DFT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
DFT_LIBS := $(foreach vt,LVT RVT SLVT,$(DFT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(DFT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz $(foreach group,SIMPLE AO OA,\
  $(DFT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_211120.lib.gz))

$(DFT_DIR)/netlist.v: $(DFT_DEF) scripts/write_netlist.tcl
	@mkdir -p $(DFT_DIR)
	NETLIST_DEF=$< NETLIST_V=$@ openroad -exit -no_init -threads 4 scripts/write_netlist.tcl > $(DFT_DIR)/netlist.log 2>&1 \
	  || { tail -5 $(DFT_DIR)/netlist.log; exit 1; }

$(DFT_DIR)/cells.v: $(DFT_NETLIST) scripts/cell_models.py $(DFT_BENCH_MODELS)
	@mkdir -p $(DFT_DIR)
	python3 scripts/cell_models.py --netlist $< $(addprefix --have ,$(DFT_BENCH_MODELS)) --out $@ $(DFT_LIBS)

$(DFT_DIR)/scan_chains.svh: $(DFT_NETLIST) scripts/scan_chains.py
	@mkdir -p $(DFT_DIR)
	python3 scripts/scan_chains.py --netlist $< --include $@ > $(DFT_DIR)/scan_trace.txt; \
	  status=$$?; tail -2 $(DFT_DIR)/scan_trace.txt; exit $$status

# SCAN SHIFT
scan-sim: $(DFT_NETLIST) $(DFT_DIR)/cells.v $(DFT_DIR)/scan_chains.svh tests/scan_shift_tb.sv $(DFT_BENCH_MODELS)
	cd $(DFT_DIR) && $(DFT_SIM) --top scan_shift_tb +incdir+. $(abspath tests/scan_shift_tb.sv $(DFT_DIR)/cells.v \
	  $(DFT_BENCH_MODELS) $(DFT_NETLIST)) > scan_sim.log 2>&1; status=$$?; \
	  grep -e '^CHAIN' -e '^FAIL' -e '^PASS' scan_sim.log; \
	  test $$status -eq 0 && grep -q '^PASS scan shift' scan_sim.log

# FOUR-STATE RESET CHECK
# The same testbench on the netlist and on the RTL.
xcheck: $(DFT_NETLIST) $(DFT_DIR)/cells.v tests/xcheck_tb.sv $(DFT_BENCH_MODELS) $(RTL)
	@mkdir -p $(DFT_DIR)/xcheck_rtl $(DFT_DIR)/xcheck_netlist
	cd $(DFT_DIR)/xcheck_netlist && $(DFT_SIM) --top xcheck_tb $(abspath tests/xcheck_tb.sv $(DFT_DIR)/cells.v \
	  $(DFT_BENCH_MODELS) $(DFT_NETLIST)) > sim.log 2>&1; echo "exit $$?" >> sim.log
	cd $(DFT_DIR)/xcheck_rtl && $(DFT_SIM) --top xcheck_tb $(abspath tests/xcheck_tb.sv $(RTL) \
	  $(DFT_BENCH_MODELS)) > sim.log 2>&1; echo "exit $$?" >> sim.log
	@for view in netlist rtl; do \
	  echo "$$view:"; grep -e '^OUTPUT' -e '^FAIL' -e '^PASS' $(DFT_DIR)/xcheck_$$view/sim.log; \
	done
	grep -q '^exit 0' $(DFT_DIR)/xcheck_netlist/sim.log && grep -q '^PASS xcheck' $(DFT_DIR)/xcheck_netlist/sim.log
	grep -q '^exit 0' $(DFT_DIR)/xcheck_rtl/sim.log && grep -q '^PASS xcheck' $(DFT_DIR)/xcheck_rtl/sim.log
