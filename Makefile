# MAGPIE-TSU BUILD
BUILD := build
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/flow
RTL := rtl/tsu_pkg.sv $(sort $(filter-out rtl/tsu_pkg.sv,$(wildcard rtl/*.sv)))
FUNC_SDC := constraints/magpie_tsu_func.sdc
SHIFT_SDC := constraints/magpie_tsu_shift.sdc
OPENROAD := openroad -exit -no_init -threads 8

.PHONY: all synth floorplan place picture checks
all: place picture checks

include tools/flow.mk

synth: $(SYNTH_DIR)/magpie_tsu.v
floorplan: $(LAYOUT_DIR)/floorplan.def
place: $(LAYOUT_DIR)/place.def

# PICTURE
picture: $(LAYOUT_DIR)/place.png
$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ BUILD_DIR=$(LAYOUT_DIR) $(OPENROAD) flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

# PROJECT CHECKS
CHECK_DIR := $(LAYOUT_DIR)/checks
checks: check-floorplan check-scan check-vt check-walker
.PHONY: check-floorplan check-scan check-vt check-walker report-paths

check-floorplan: $(LAYOUT_DIR)/place.def
	@mkdir -p $(CHECK_DIR)
	CHECK_DEF=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(CHECK_DIR)/floorplan.txt | grep -e '^CHECK' -e '^FAIL' -e '^PASS'; \
	  grep -q '^PASS floorplan' $(CHECK_DIR)/floorplan.txt

check-scan: $(LAYOUT_DIR)/place.def
	@mkdir -p $(CHECK_DIR)
	CHECK_DEF=$< $(OPENROAD) scripts/check_scan.tcl 2>&1 | tee $(CHECK_DIR)/scan.txt | grep -e '^CHECK' -e '^FAIL' -e '^PASS'; \
	  grep -q '^PASS scan' $(CHECK_DIR)/scan.txt

check-vt: $(LAYOUT_DIR)/place.def
	@mkdir -p $(CHECK_DIR)
	python3 scripts/check_vt.py $< | tee $(CHECK_DIR)/vt.txt

check-walker: $(LAYOUT_DIR)/place.def
	@mkdir -p $(CHECK_DIR)
	CORNER=ss WALKER_TSV=$(CHECK_DIR)/walker_ss.tsv CHECK_DEF=$< SDC=$(FUNC_SDC) $(OPENROAD) scripts/report_walker_loop.tcl \
	  > $(CHECK_DIR)/walker_ss.txt 2>&1; grep -e '^CHECK' -e '^FAIL' $(CHECK_DIR)/walker_ss.txt
	CORNER=ff WALKER_TSV=$(CHECK_DIR)/walker_ss.tsv CHECK_DEF=$< SDC=$(FUNC_SDC) $(OPENROAD) scripts/report_walker_loop.tcl \
	  > $(CHECK_DIR)/walker.txt 2>&1; grep -e '^CHECK' -e '^FAIL' -e '^PASS' $(CHECK_DIR)/walker.txt; \
	  grep -q '^PASS walker' $(CHECK_DIR)/walker.txt

# PLACED TIMING BY RTL PATH
report-paths: $(LAYOUT_DIR)/place.def
	@mkdir -p $(CHECK_DIR)
	CHECK_DEF=$< SDC=$(FUNC_SDC) $(OPENROAD) scripts/report_long_paths.tcl > $(CHECK_DIR)/long_paths.txt 2>&1; \
	  grep -A40 '^RTL PATHS' $(CHECK_DIR)/long_paths.txt
