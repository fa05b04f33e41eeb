# Rule that runs the simulator for the idle power bench on the routed netlist. The top-level Makefile sets BUILD,
# ROUTED_DEF and IDLE_DIR and includes this file after tools/dft.mk, whose netlist and cell model rules it reuses.

# The netlist starts from a random two-state value rather than from x, as silicon does: the datapath registers that
# no reset reaches would otherwise hold x through the window and leave their cones without an annotation.
IDLE_SIM := poppy sim --threads 4 --seed 1 --two-state=random:1 --two-state-module magpie_tsu
IDLE_DEF ?= $(ROUTED_DEF)

# The netlist and the cell models are written into the idle folder by the rules of dft.mk, from IDLE_DEF, so
# that a run on another DEF never reuses the netlist of the current layout.
$(IDLE_DIR)/idle_power.vcd: $(IDLE_DEF) tests/idle_power_tb.sv $(DFT_BENCH_MODELS) scripts/write_netlist.tcl \
    scripts/cell_models.py $(FUNC_SDC)
	@mkdir -p $(IDLE_DIR)
	$(MAKE) --no-print-directory $(IDLE_DIR)/netlist.v $(IDLE_DIR)/cells.v DFT_DEF=$(IDLE_DEF) DFT_DIR=$(IDLE_DIR)
	rm -f $@
	cd $(IDLE_DIR) && /usr/bin/time -f %e -o sim.time $(IDLE_SIM) --top idle_power_tb +vcd=$(notdir $@) +gpu_period_ps=$(GPU_PERIOD_PS) \
	  $(abspath tests/idle_power_tb.sv $(IDLE_DIR)/cells.v $(DFT_BENCH_MODELS) $(IDLE_DIR)/netlist.v) \
	  > sim.log 2>&1; status=$$?; grep -e '^WINDOW' -e '^FAIL' -e '^PASS' sim.log; \
	  test $$status -eq 0 && grep -q '^PASS idle bench' sim.log || { rm -f $(notdir $@); exit 1; }
