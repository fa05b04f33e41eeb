# MAGPIE-TSU BUILD
# Recipes run in bash with pipefail, so that a check piped into tee or grep fails when the check fails.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD := build
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/flow
RTL := rtl/tsu_pkg.sv $(sort $(filter-out rtl/tsu_pkg.sv,$(wildcard rtl/*.sv)))
FUNC_SDC := constraints/magpie_tsu_func.sdc
SHIFT_SDC := constraints/magpie_tsu_shift.sdc
OPENROAD := openroad -exit -no_init -threads 8

# gpu_clk's period in ps, read from the functional constraints, for the reports and benches that run at it.
GPU_PERIOD_PS := $(shell awk '/^create_clock -name gpu_clk/ {for (i = 1; i < NF; i++) if ($$i == "-period") print $$(i + 1)}' $(FUNC_SDC))
ifeq ($(GPU_PERIOD_PS),)
$(error no gpu_clk period found in $(FUNC_SDC))
endif

# KIT
# The kit's platform folder comes from the flow's installation, or from FLOW_HOME where that is set. Every
# script and include reads it from here.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

.PHONY: all synth floorplan place cts route gds picture picture-route checks
all: place picture checks

include tools/flow.mk
include tools/check.mk

synth: $(SYNTH_DIR)/magpie_tsu.v
floorplan: $(LAYOUT_DIR)/floorplan.def
place: $(LAYOUT_DIR)/place.def
cts: $(LAYOUT_DIR)/cts.def
route: $(LAYOUT_DIR)/magpie_tsu.def $(LAYOUT_DIR)/synth_spares.v
gds: $(LAYOUT_DIR)/magpie_tsu.gds

# PICTURE
picture: $(LAYOUT_DIR)/place.png
$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ BUILD_DIR=$(LAYOUT_DIR) $(OPENROAD) flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

# ROUTED PICTURE
picture-route: $(LAYOUT_DIR)/route.png
$(LAYOUT_DIR)/route.png: $(LAYOUT_DIR)/magpie_tsu.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ BUILD_DIR=$(LAYOUT_DIR) $(OPENROAD) flow/picture.tcl > $(LAYOUT_DIR)/picture_route.log 2>&1

# SPARE CELL PICTURE
# The routed layout with a ring around each group of spare cells, at the group's AO22 in its middle; committed as
# doc/images/magpie_tsu_spares.png.
.PHONY: picture-spares
picture-spares: $(LAYOUT_DIR)/magpie_tsu.def flow/picture_marked.tcl scripts/mark_picture.py
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(LAYOUT_DIR)/route_cells.png PICTURE_RESOLUTION=0.2 \
	  BUILD_DIR=$(LAYOUT_DIR) $(OPENROAD) flow/picture_marked.tcl > $(LAYOUT_DIR)/picture_spares.log 2>&1 \
	  || { tail -5 $(LAYOUT_DIR)/picture_spares.log; exit 1; }
	python3 scripts/mark_picture.py $(LAYOUT_DIR)/route_cells.png $< --cells '^spare_cell_[0-9]+_ao22$$' --resolution 0.2 \
	  --radius 6 --out doc/images/magpie_tsu_spares.png

# GDS
# The routed DEF streamed with the kit's cell layouts. The SRAMs have no layout and stay empty cells.
$(LAYOUT_DIR)/magpie_tsu.gds: $(LAYOUT_DIR)/magpie_tsu.def flow/gds.py
	klayout -zz -rd def=$< -rd gds=$@ -rd platform=$(PLATFORM_DIR) -r flow/gds.py > $(LAYOUT_DIR)/gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }

# PROJECT CHECKS
CHECK_DIR := $(LAYOUT_DIR)/checks
checks: check-floorplan check-scan check-vt check-walker
.PHONY: check-floorplan check-scan check-vt check-walker report-paths report-clocks checks-route

check-floorplan: $(LAYOUT_DIR)/place.def
	@mkdir -p $(CHECK_DIR)
	CHECK_DEF=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(CHECK_DIR)/floorplan.txt | grep -e '^CHECK' -e '^FAIL' -e '^PASS'; \
	  grep -q '^PASS floorplan' $(CHECK_DIR)/floorplan.txt

check-scan: $(LAYOUT_DIR)/place.def
	@mkdir -p $(CHECK_DIR)
	CHECK_DEF=$< $(OPENROAD) scripts/check_scan.tcl 2>&1 | tee $(CHECK_DIR)/scan.txt | grep -e '^CHECK' -e '^FAIL' -e '^PASS'; \
	  grep -q '^PASS scan' $(CHECK_DIR)/scan.txt

# VT_DEF lets a fault point the Vt check at a doctored copy of the placed layout.
VT_DEF ?= $(LAYOUT_DIR)/place.def
check-vt: $(VT_DEF)
	@mkdir -p $(CHECK_DIR)
	python3 scripts/check_vt.py $< | tee $(CHECK_DIR)/vt.txt

# The Vt check on a copy of the placed layout with every logic cell SLVT: the target passes only when the check
# fails with its FAIL line.
.PHONY: check-vt-fault
check-vt-fault: $(LAYOUT_DIR)/place.def tests/faults/vt_all_slvt.py
	@mkdir -p $(BUILD)/faults
	python3 tests/faults/vt_all_slvt.py $< --out $(BUILD)/faults/vt_all_slvt.def
	if $(MAKE) --no-print-directory check-vt VT_DEF=$(BUILD)/faults/vt_all_slvt.def CHECK_DIR=$(BUILD)/faults/vt_check \
	    > $(BUILD)/faults/vt_check.log 2>&1; then \
	  echo "FAIL vt fault: make check-vt passed on an all-SLVT layout"; exit 1; \
	fi; grep '^FAIL vt' $(BUILD)/faults/vt_check.log && echo "PASS vt fault: make check-vt failed on an all-SLVT layout"

# WALKER LOOP
# Every walker loop endpoint with its setup and hold slack at SS and FF, and the loop's checks and exceptions.
# One session a corner: the SS session writes a table that the FF session joins into the report. The checks
# read WALKER_SDC, so that a fault can point them at a planted copy of the constraints.
WALKER_SDC ?= $(FUNC_SDC)
LAYOUT_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- rtl constraints flow tools Makefile),-modified)

# walker_loop: DEF $(1) with SPEF $(2) (none for estimated parasitics), logs and table $(CHECK_DIR)/$(3)*,
# report $(4)
define walker_loop
	@mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/$(3)_ss.tsv
	CORNER=ss WALKER_TSV=$(CHECK_DIR)/$(3)_ss.tsv CHECK_DEF=$(1) SPEF=$(2) SDC=$(WALKER_SDC) $(OPENROAD) \
	  scripts/report_walker_loop.tcl > $(CHECK_DIR)/$(3)_ss.txt 2>&1; status=$$?; \
	  grep -e '^CHECK' -e '^FAIL' $(CHECK_DIR)/$(3)_ss.txt; \
	  CORNER=ff WALKER_TSV=$(CHECK_DIR)/$(3)_ss.tsv WALKER_REPORT=$(4) WALKER_TARGET=$@ LAYOUT_COMMIT=$(LAYOUT_COMMIT) \
	  CHECK_DEF=$(1) SPEF=$(2) SDC=$(WALKER_SDC) $(OPENROAD) scripts/report_walker_loop.tcl > $(CHECK_DIR)/$(3).txt 2>&1; \
	  grep -e '^CHECK' -e '^FAIL' -e '^PASS' $(CHECK_DIR)/$(3).txt; \
	  test $$status -eq 0 && grep -q '^PASS walker' $(CHECK_DIR)/$(3).txt
endef

check-walker: $(LAYOUT_DIR)/place.def $(WALKER_SDC)
	$(call walker_loop,$<,,walker,$(CHECK_DIR)/walker.rpt)

# A planted copy that no fault has written is the functional set, so that a fault's command passes on a clean
# copy of the project.
$(BUILD)/faults/%.sdc: $(FUNC_SDC)
	@mkdir -p $(dir $@)
	cp $< $@

# FLOORPLAN CHECK OF A GIVEN DEF
# The floorplan check on FLOORPLAN_DEF, so that a fault can point it at a doctored copy of the placed layout. A
# copy that no fault has written is the placed DEF itself, so that the fault's command passes on a clean copy.
FLOORPLAN_DEF ?= $(LAYOUT_DIR)/place.def
.PHONY: check-floorplan-def
check-floorplan-def: $(FLOORPLAN_DEF)
	@mkdir -p $(CHECK_DIR)
	CHECK_DEF=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(CHECK_DIR)/floorplan_def.txt | grep -e '^CHECK' -e '^FAIL' -e '^PASS'; \
	  grep -q '^PASS floorplan' $(CHECK_DIR)/floorplan_def.txt

$(BUILD)/faults/%.def: $(LAYOUT_DIR)/place.def
	@mkdir -p $(dir $@)
	cp $< $@

# PLACED TIMING BY RTL PATH
report-paths: $(LAYOUT_DIR)/place.def
	@mkdir -p $(CHECK_DIR)
	CHECK_DEF=$< SDC=$(FUNC_SDC) $(OPENROAD) scripts/report_long_paths.tcl > $(CHECK_DIR)/long_paths.txt 2>&1; \
	  grep -A40 '^RTL PATHS' $(CHECK_DIR)/long_paths.txt

# CLOCK TREES
# After the tree, with estimated wires; the routed design's clocks are in checks-route.
# One session a corner.
report-clocks: $(LAYOUT_DIR)/cts.def
	@mkdir -p $(CHECK_DIR)
	for corner in ss tt ff; do \
	  CORNER=$$corner CHECK_DEF=$< SDC=$(FUNC_SDC) $(OPENROAD) scripts/report_clocks.tcl > $(CHECK_DIR)/clocks_cts_$$corner.txt 2>&1; \
	  grep -e '^clock ' -e '^[gc][a-z]*_clk ' -e '^CHECK' -e '^FAIL' -e '^PASS' $(CHECK_DIR)/clocks_cts_$$corner.txt; \
	done; for corner in ss tt ff; do grep -q '^PASS clocks' $(CHECK_DIR)/clocks_cts_$$corner.txt || exit 1; done

# ROUTED CHECKS
# The floorplan, scan and Vt checks and the clock report on the routed DEF, with the extracted wires.
ROUTED_DEF := $(LAYOUT_DIR)/magpie_tsu.def
checks-route: $(ROUTED_DEF)
	@mkdir -p $(CHECK_DIR)
	CHECK_DEF=$(ROUTED_DEF) $(OPENROAD) scripts/check_floorplan.tcl > $(CHECK_DIR)/route_floorplan.txt 2>&1; \
	  grep -e '^CHECK' -e '^FAIL' -e '^PASS' $(CHECK_DIR)/route_floorplan.txt
	CHECK_DEF=$(ROUTED_DEF) $(OPENROAD) scripts/check_scan.tcl > $(CHECK_DIR)/route_scan.txt 2>&1; \
	  grep -e '^CHECK' -e '^FAIL' -e '^PASS' $(CHECK_DIR)/route_scan.txt
	python3 scripts/check_vt.py $(ROUTED_DEF) > $(CHECK_DIR)/route_vt.txt; cat $(CHECK_DIR)/route_vt.txt
	for corner in ss tt ff; do \
	  CORNER=$$corner CHECK_DEF=$(ROUTED_DEF) SPEF=$(LAYOUT_DIR)/magpie_tsu.spef SDC=$(FUNC_SDC) $(OPENROAD) \
	    scripts/report_clocks.tcl > $(CHECK_DIR)/route_clocks_$$corner.txt 2>&1; \
	  grep -e '^clock ' -e '^[gc][a-z]*_clk ' -e '^CHECK' -e '^FAIL' -e '^PASS' $(CHECK_DIR)/route_clocks_$$corner.txt; \
	done
	grep -q '^PASS floorplan' $(CHECK_DIR)/route_floorplan.txt
	grep -q '^PASS scan' $(CHECK_DIR)/route_scan.txt
	grep -q '^PASS vt' $(CHECK_DIR)/route_vt.txt
	for corner in ss tt ff; do grep -q '^PASS clocks' $(CHECK_DIR)/route_clocks_$$corner.txt || exit 1; done

# ROUTED WALKER LOOP
# The same on the routed design with the extracted parasitics and the built tree. make walker-report writes
# the committed report, runs/walker_loop.rpt, once the checks pass.
.PHONY: check-walker-route walker-report
check-walker-route: $(ROUTED_DEF) $(WALKER_SDC)
	$(call walker_loop,$(ROUTED_DEF),$(LAYOUT_DIR)/magpie_tsu.spef,route_walker,$(CHECK_DIR)/route_walker.rpt)

walker-report: $(ROUTED_DEF) $(WALKER_SDC)
	$(call walker_loop,$(ROUTED_DEF),$(LAYOUT_DIR)/magpie_tsu.spef,route_walker,$(CHECK_DIR)/route_walker.rpt)
	cp $(CHECK_DIR)/route_walker.rpt runs/walker_loop.rpt

# SETUP BY UNIT AT THE CONSTRAINTS' PERIOD
# Every endpoint within PERIOD_LIMIT ps of a setup miss on the routed design at SS and FF, grouped by start and
# end unit, with the worst path of each group taken apart (cell and wire delay, threshold voltages, hold buffers,
# clock latency and gates at each end, distance). The timer reads the parasitics of the sign-off run by default,
# as sign-off times the layout; PERIOD_SPEF_DIR points it at another run's.
PERIOD_LIMIT ?= 30
PERIOD_SPEF_DIR ?= $(BUILD)/signoff/full/parasitics
PERIOD_DEF ?= $(ROUTED_DEF)
.PHONY: period-report
period-report: $(PERIOD_DEF)
	@mkdir -p $(CHECK_DIR)
	for corner in ss ff; do \
	  CORNER=$$corner SLACK_LIMIT=$(PERIOD_LIMIT) CHECK_DEF=$(PERIOD_DEF) SDC=$(FUNC_SDC) \
	    SPEF=$(PERIOD_SPEF_DIR)/$$(echo $$corner | tr a-z A-Z).spef PERIOD_TSV=$(CHECK_DIR)/period_$$corner.tsv \
	    PERIOD_PATHS=$(CHECK_DIR)/period_$${corner}_paths.txt $(OPENROAD) scripts/report_period.tcl \
	    > $(CHECK_DIR)/period_$$corner.log 2>&1 || { tail -5 $(CHECK_DIR)/period_$$corner.log; exit 1; }; \
	  python3 scripts/period_analysis.py $(CHECK_DIR)/period_$$corner.tsv $(CHECK_DIR)/period_$${corner}_paths.txt \
	    --period $(GPU_PERIOD_PS) \
	    > $(CHECK_DIR)/period_$$corner.rst || { cat $(CHECK_DIR)/period_$$corner.rst; exit 1; }; \
	  echo "$$corner:"; cat $(CHECK_DIR)/period_$$corner.rst; \
	done

# HOLD BUFFERS BY CLASS
# Every endpoint behind hold buffers on the routed design, with its class, its chain and its slack with and
# without the chain, at each corner in both modes; then the count by class and where each class needs them.
# The layout tool runs it, since the plain timer stops on some of its path queries.
.PHONY: report-hold
report-hold: $(ROUTED_DEF)
	@mkdir -p $(CHECK_DIR)
	for mode in func shift; do for corner in ss tt ff; do \
	  CORNER=$$corner SDC=constraints/magpie_tsu_$$mode.sdc CHECK_DEF=$(ROUTED_DEF) SPEF=$(LAYOUT_DIR)/magpie_tsu.spef \
	    HOLD_TSV=$(CHECK_DIR)/hold_$${corner}_$$mode.tsv $(LAYOUT_TOOL) -exit -threads 4 scripts/report_hold.tcl \
	    > $(CHECK_DIR)/hold_$${corner}_$$mode.txt 2>&1 || { tail -5 $(CHECK_DIR)/hold_$${corner}_$$mode.txt; exit 1; }; \
	done; done
	grep -e '^hold buffers' -e '^class' $(CHECK_DIR)/hold_ff_func.txt | tee $(CHECK_DIR)/hold_classes.txt
	python3 scripts/hold_classes.py $(CHECK_DIR) | tee -a $(CHECK_DIR)/hold_classes.txt

# CLOCK ARRIVALS
# Each SRAM's clock against its launching registers, setup out of the SRAMs, the port registers' insertion
# delay and the registers' arrival by the number of gates above them, at SS and FF on the routed layout.
.PHONY: report-arrivals
report-arrivals: $(ROUTED_DEF)
	@mkdir -p $(CHECK_DIR)
	for corner in ss ff; do \
	  CORNER=$$corner CHECK_DEF=$(ROUTED_DEF) SPEF=$(LAYOUT_DIR)/magpie_tsu.spef SDC=$(FUNC_SDC) $(OPENROAD) \
	    scripts/report_clock_arrivals.tcl > $(CHECK_DIR)/arrivals_$$corner.txt 2>&1 \
	    || { tail -5 $(CHECK_DIR)/arrivals_$$corner.txt; exit 1; }; \
	  grep -e '^CHECK' -e '^PASS' $(CHECK_DIR)/arrivals_$$corner.txt; \
	done

include tools/dft.mk
include tools/counter_reset.mk
include tools/lane_rate.mk

# RTL FOUR-STATE CHECK
# The RTL half of xcheck alone, which needs no netlist and so no layout.
.PHONY: xcheck-rtl
xcheck-rtl: tests/xcheck_tb.sv $(DFT_BENCH_MODELS) $(RTL)
	@mkdir -p $(DFT_DIR)/xcheck_rtl
	cd $(DFT_DIR)/xcheck_rtl && $(DFT_SIM) --top xcheck_tb $(abspath tests/xcheck_tb.sv $(RTL) \
	  $(DFT_BENCH_MODELS)) > sim.log 2>&1; status=$$?; grep -e '^OUTPUT' -e '^FAIL' -e '^PASS' sim.log; \
	  test $$status -eq 0 && grep -q '^PASS xcheck' sim.log

# ROUTED SCAN SHIFT AND FOUR-STATE CHECK
# The same two simulations on the final netlist, in a folder of their own.
.PHONY: dft-route
dft-route: $(ROUTED_DEF)
	$(MAKE) scan-sim xcheck DFT_DEF=$(ROUTED_DEF) DFT_DIR=$(BUILD)/dft_route

# IDLE POWER
# The routed design's power at TT with the block configured and idle, from a window of the gate-level simulation
# at the functional constraints' gpu_clk period and sign-off's extracted parasitics. The figure of all but the
# SRAM macros must stay under the bound.
IDLE_DIR := $(BUILD)/idle
IDLE_SPEF ?= $(BUILD)/signoff/full/parasitics/TT.spef
IDLE_MIN_ANNOTATED := 0.95
# Release 1.1's 1.03 mW at 851 ps (run R23) scales to 1.10 mW at 800 ps; the bound of the 800 ps speed grade
# leaves room for the leakage of the SLVT cells that the grade needs.
IDLE_BOUND_MW := 1.5
.PHONY: idle-power
include tools/idle.mk

# POWER BY UNIT AND KIND
# The sign-off run's power taken apart by unit and kind, with the leakage of all but the SRAM macros held to its
# bound: release 1.1's 0.147 mW with room for the SLVT cells of the 800 ps speed grade.
POWER_RUN ?= $(BUILD)/signoff/full
LOGIC_LEAKAGE_BOUND_MW := 0.45
.PHONY: power-report
power-report:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/power_analysis.py $(POWER_RUN) --tables $(CHECK_DIR)/power --max-logic-leakage-mw $(LOGIC_LEAKAGE_BOUND_MW) \
	  > $(CHECK_DIR)/power_analysis.txt; status=$$?; grep -e '^Leakage outside' -e '^power_analysis' $(CHECK_DIR)/power_analysis.txt; \
	  exit $$status

idle-power: $(IDLE_DIR)/idle_power.txt scripts/check_idle_power.py
	python3 scripts/check_idle_power.py $< --max-logic-mw $(IDLE_BOUND_MW)

$(IDLE_DIR)/idle_power.txt: $(IDLE_DIR)/idle_power.vcd $(IDLE_DEF) $(IDLE_SPEF) $(FUNC_SDC) scripts/idle_power.tcl
	rm -f $@
	IDLE_DEF=$(IDLE_DEF) IDLE_SPEF=$(IDLE_SPEF) IDLE_VCD=$< IDLE_REPORT=$@ IDLE_MIN_ANNOTATED=$(IDLE_MIN_ANNOTATED) \
	  SDC=$(FUNC_SDC) /usr/bin/time -f %e -o $(IDLE_DIR)/power.time $(OPENROAD) scripts/idle_power.tcl \
	  > $(IDLE_DIR)/power.log 2>&1 || { rm -f $@; tail -20 $(IDLE_DIR)/power.log; exit 1; }
	cat $@

# HAND-OFF VIEWS
# GDS, LEF abstract, Liberty at SS and FF, the final netlist, its parasitics and the constraints of both
# modes, gathered in build/views and checked; then the integration tables in doc/. The Liberty views are
# written from the functional constraints without the ports' driving cells.
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VIEW_COPIES := $(addprefix $(VIEW_DIR)/,magpie_tsu.gds magpie_tsu.def magpie_tsu.v magpie_tsu.spef)
HANDOFF_SDCS := $(VIEW_DIR)/magpie_tsu_func.sdc $(VIEW_DIR)/magpie_tsu_shift.sdc
VIEW_SDC_READS := $(foreach mode,func shift,$(foreach corner,SS FF,$(VIEW_DIR)/sdc_read_$(mode)_$(corner).txt))
VIEW_FILES := $(VIEW_COPIES) $(HANDOFF_SDCS) $(VIEW_SDC_READS) $(VIEW_DIR)/magpie_tsu.lef $(VIEW_DIR)/magpie_tsu_raw.lef \
  $(VIEW_DIR)/magpie_tsu_SS.lib $(VIEW_DIR)/magpie_tsu_FF.lib $(VIEW_DIR)/magpie_tsu_views.sdc
VIEW_TABLES := doc/port_timing.rst doc/pins.rst doc/model_timing.rst
.PHONY: views
views: $(VIEW_TABLES)
	@grep '^PASS views' $(VIEW_DIR)/check.txt

$(VIEW_COPIES): $(VIEW_DIR)/%: $(LAYOUT_DIR)/%
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# Each mode's hand-off constraints, written by the open timer from the routed DEF with the three corners
# loaded. The layout tool's timer picks reference pins that the open timer finds without a rising clock in
# shift mode (run R20), where a parent's timer would drop every port path.
$(HANDOFF_SDCS): $(VIEW_DIR)/%.sdc: constraints/%.sdc $(LAYOUT_DIR)/magpie_tsu.def flow/settings.tcl flow/handoff_sdc.tcl
	@mkdir -p $(VIEW_DIR)
	BUILD_DIR=$(LAYOUT_DIR) MODE_SDC=$< HANDOFF_SDC=$@ HANDOFF_PINS=$(VIEW_DIR)/$*_pins.txt \
	  $(OPENROAD) flow/handoff_sdc.tcl > $(VIEW_DIR)/$*.log 2>&1 || { tail -20 $(VIEW_DIR)/$*.log; exit 1; }

# Each hand-off SDC is read by the timer in a session of its own at SS and at FF, with the hand-off netlist,
# its SPEF and the kit's Liberty, and nothing of the flow.
$(VIEW_DIR)/sdc_read_%.txt: $(HANDOFF_SDCS) $(VIEW_DIR)/magpie_tsu.v $(VIEW_DIR)/magpie_tsu.spef scripts/check_handoff_sdc.tcl
	VIEW_DIR=$(VIEW_DIR) CORNER=$(lastword $(subst _, ,$*)) SDC=$(VIEW_DIR)/magpie_tsu_$(firstword $(subst _, ,$*)).sdc \
	  sta -no_init -exit scripts/check_handoff_sdc.tcl > $@.new 2>&1
	mv $@.new $@

$(VIEW_DIR)/magpie_tsu_views.sdc: $(FUNC_SDC)
	@mkdir -p $(VIEW_DIR)
	grep -v '^set_driving_cell' $< > $@

# The layout tool's abstract draws every shape of the layout and gives the clock ports as signals; the parent
# needs the L blocked on each metal, with the pins open, and the clock pins marked.
$(VIEW_DIR)/magpie_tsu.lef: $(VIEW_DIR)/magpie_tsu_raw.lef $(LAYOUT_DIR)/magpie_tsu.def scripts/abstract_lef.py scripts/lef.py
	python3 scripts/abstract_lef.py $< $(TECH_LEF) $(LAYOUT_DIR)/magpie_tsu.def $@ --clock gpu_clk --clock cfg_clk

$(VIEW_DIR)/check.txt: $(VIEW_FILES) scripts/check_views.py scripts/lef.py scripts/liberty.py
	python3 scripts/check_views.py $(VIEW_DIR) $(TECH_LEF) $(FUNC_SDC) 2>&1 | tee $@.new | grep -e '^CHECK' -e '^FAIL' -e '^PASS'; \
	  grep -q '^PASS views' $@.new && mv $@.new $@

# MODEL COMPARISON
# The models against flat timing of the routed block at SS and FF. The open timer's figures are shown beside
# them and not judged.
$(VIEW_DIR)/flat_sta_%.tsv: $(COMPARE_INPUTS)
	$(call COMPARE_RUN,$(if $(filter SS,$*),slow,fast),$@) sta -no_init -exit -threads 4 flow/model_compare.tcl \
	  > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }

MODEL_CHECK_INPUTS := $(VIEW_DIR)/magpie_tsu_SS.lib $(VIEW_DIR)/magpie_tsu_FF.lib $(VIEW_DIR)/flat_SS.tsv \
  $(VIEW_DIR)/flat_FF.tsv $(VIEW_DIR)/flat_sta_SS.tsv $(VIEW_DIR)/flat_sta_FF.tsv scripts/compare_models.py scripts/liberty.py
$(VIEW_DIR)/model_check.txt: $(MODEL_CHECK_INPUTS)
	python3 scripts/compare_models.py --lib-ss $(VIEW_DIR)/magpie_tsu_SS.lib --lib-ff $(VIEW_DIR)/magpie_tsu_FF.lib \
	  --flat-ss $(VIEW_DIR)/flat_SS.tsv --flat-ff $(VIEW_DIR)/flat_FF.tsv --sta-ss $(VIEW_DIR)/flat_sta_SS.tsv \
	  --sta-ff $(VIEW_DIR)/flat_sta_FF.tsv --sdc $(VIEW_DIR)/magpie_tsu_func.sdc --commit $(VIEW_COMMIT) \
	  --output $(VIEW_DIR)/model_timing.rst > $@.new; status=$$?; grep -e '^CHECK' -e '^FAIL' -e '^PASS' $@.new; \
	  test $$status -eq 0 && grep -q '^PASS models' $@.new && mv $@.new $@

doc/model_timing.rst: $(VIEW_DIR)/model_check.txt
	cp $(VIEW_DIR)/model_timing.rst $@

# Integration tables, committed: their first lines name the views and the commit they come from.
VIEW_COMMIT = $(shell git rev-parse --short HEAD)
doc/port_timing.rst: $(VIEW_DIR)/check.txt $(VIEW_DIR)/sram_ports.txt $(VIEW_DIR)/clock_arrival_SS.txt \
    $(VIEW_DIR)/clock_arrival_FF.txt $(FUNC_SDC) scripts/port_timing.py scripts/liberty.py
	python3 scripts/port_timing.py --ss $(VIEW_DIR)/magpie_tsu_SS.lib --ff $(VIEW_DIR)/magpie_tsu_FF.lib \
	  --arrival-ss $(VIEW_DIR)/clock_arrival_SS.txt --arrival-ff $(VIEW_DIR)/clock_arrival_FF.txt \
	  --sram-ports $(VIEW_DIR)/sram_ports.txt --sdc $(FUNC_SDC) --commit $(VIEW_COMMIT) --output $@

doc/pins.rst: $(VIEW_DIR)/check.txt scripts/pin_table.py scripts/port_timing.py scripts/lef.py
	python3 scripts/pin_table.py $(VIEW_DIR)/magpie_tsu.lef --commit $(VIEW_COMMIT) --output $@

# CONTINUOUS INTEGRATION
# The test command. The model's arithmetic check and the clock gating test run first; then the layout
# through detailed routing and the routed ECO, with the project's checks on the placed design and the gate
# on the routed figures; the scan shift and four-state simulations on the final netlist; the equivalence
# proof of the final netlist against the RTL; the sign-off command's early checks on the placed design;
# and its function checks, with coverage from RTL freeze on. A miss that signoff/pending does not list
# fails the run.
SIGNOFF := signoff run signoff/magpie_tsu.toml -j 4
.PHONY: ci ci-place ci-route ci-early ci-function
ci: tools-present check-model gate-idle counter-reset lane-rate ci-place check-vt-fault ci-route dft-route equiv-route ci-early ci-function

ci-place: place checks
	python3 scripts/ci_gate.py $(LAYOUT_DIR)/reports/place_timing.rpt --stage place

ci-route: route
	python3 scripts/ci_gate.py $(LAYOUT_DIR)/reports/final.rpt --stage route --hold --drc

ci-early: $(LAYOUT_DIR)/place.def
	$(SIGNOFF) --early $(LAYOUT_DIR)/place.def --out $(BUILD)/signoff/early

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# SIGN-OFF
# The whole level from a clean checkout to GDS, then the sign-off command and
# the project's own checks. It runs outside CI.
.PHONY: signoff
# The idle power check and the power report read what the sign-off run extracts and writes, so they run after
# it, and any one's failure fails the target.
# SIGNOFF_FLAGS adds flags to the sign-off run: --record writes the run's figures to runs/signoff.csv when
# a release moves them on purpose, and that run's record check then compares nothing.
SIGNOFF_FLAGS ?=
signoff: gds $(LAYOUT_DIR)/synth_spares.v views checks checks-route walker-report dft-route equiv-route
	signoff run signoff/magpie_tsu.toml -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full; status=$$?; \
	  $(MAKE) --no-print-directory idle-power || status=1; \
	  $(MAKE) --no-print-directory power-report || status=1; exit $$status
