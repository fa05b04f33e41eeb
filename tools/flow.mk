# Rules that run the synthesis and layout tools. The top-level Makefile sets RTL, FUNC_SDC, SYNTH_DIR and
# LAYOUT_DIR and includes this file.

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates: each stamp is rewritten only when
# the checksums of the inputs differ from the last run.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:
.PHONY: FORCE

# SYNTHESIS
$(SYNTH_DIR)/synth.sum: $(RTL) $(FUNC_SDC) tools/synth.tcl FORCE
	$(content_stamp)

$(SYNTH_DIR)/magpie_tsu.v: $(SYNTH_DIR)/synth.sum
	$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) magpie_tsu $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -e FLOW-040 -e '^cells' -e '^registers' $(SYNTH_DIR)/synth.log

# LAYOUT STAGES
LAYOUT_COMMON := flow/settings.tcl flow/libraries.tcl $(FUNC_SDC)
# Each stage's wall time in seconds goes beside its log.
LAYOUT_RUN = BUILD_DIR=$(LAYOUT_DIR) NETLIST=$(SYNTH_DIR)/magpie_tsu.v CTS_ARGS='$(CTS_ARGS)' \
  /usr/bin/time -f %e -o $(basename $@).time $(LAYOUT_TOOL) -exit

# The layout tool's tree builder spends skew on timing unless it is bounded. The bound leaves room under the
# sign-off limit on port registers (5% of the 800 ps period, 40 ps) for the SRAMs and the routes: the same
# 7.5 ps as the bound of 35 ps left under 42.6 ps at 851 ps.
CTS_ARGS := -max_skew 32

$(LAYOUT_DIR)/floorplan.sum: $(SYNTH_DIR)/magpie_tsu.v $(LAYOUT_COMMON) flow/floorplan.tcl flow/macros.tcl \
    flow/pins.tcl flow/power.tcl flow/scan_swap.tcl flow/spare_cells.tcl FORCE
	$(content_stamp)

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.sum
	$(LAYOUT_RUN) flow/floorplan.tcl > $(LAYOUT_DIR)/floorplan.log 2>&1 || { tail -20 $(LAYOUT_DIR)/floorplan.log; exit 1; }

$(LAYOUT_DIR)/global.sum: $(LAYOUT_DIR)/floorplan.odb $(LAYOUT_COMMON) flow/global_place.tcl flow/spare_cells.tcl flow/scan_stitch.tcl FORCE
	$(content_stamp)

$(LAYOUT_DIR)/global.odb: $(LAYOUT_DIR)/global.sum
	$(LAYOUT_RUN) flow/global_place.tcl > $(LAYOUT_DIR)/global.log 2>&1 || { tail -20 $(LAYOUT_DIR)/global.log; exit 1; }
	@grep 'scan chains' $(LAYOUT_DIR)/global.log

# The synthesized netlist with the layout's spare cells, for sign-off's equivalence check
$(LAYOUT_DIR)/synth_spares.v: $(LAYOUT_DIR)/global.odb flow/synth_spares.tcl
	$(LAYOUT_RUN) flow/synth_spares.tcl > $(LAYOUT_DIR)/synth_spares.log 2>&1 || { tail -20 $(LAYOUT_DIR)/synth_spares.log; exit 1; }
	@grep '^synth spares' $(LAYOUT_DIR)/synth_spares.log

$(LAYOUT_DIR)/repair.sum: $(LAYOUT_DIR)/global.odb $(LAYOUT_COMMON) flow/repair.tcl FORCE
	$(content_stamp)

$(LAYOUT_DIR)/repair.odb: $(LAYOUT_DIR)/repair.sum
	$(LAYOUT_RUN) flow/repair.tcl > $(LAYOUT_DIR)/repair.log 2>&1 || { tail -20 $(LAYOUT_DIR)/repair.log; exit 1; }

$(LAYOUT_DIR)/place.sum: $(LAYOUT_DIR)/repair.odb $(LAYOUT_COMMON) flow/detail_place.tcl FORCE
	$(content_stamp)

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/place.sum
	$(LAYOUT_RUN) flow/detail_place.tcl > $(LAYOUT_DIR)/place.log 2>&1 || { tail -20 $(LAYOUT_DIR)/place.log; exit 1; }
	@head -3 $(LAYOUT_DIR)/reports/place_timing.rpt

$(LAYOUT_DIR)/cts.sum: $(LAYOUT_DIR)/place.odb $(LAYOUT_COMMON) flow/report.tcl flow/cts.tcl flow/scan_reorder.tcl tools/flow.mk FORCE
	$(content_stamp)

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/cts.sum
	$(LAYOUT_RUN) flow/cts.tcl > $(LAYOUT_DIR)/cts.log 2>&1 || { tail -20 $(LAYOUT_DIR)/cts.log; exit 1; }
	@cat $(LAYOUT_DIR)/reports/cts.rpt

$(LAYOUT_DIR)/global_route.sum: $(LAYOUT_DIR)/cts.odb $(LAYOUT_COMMON) flow/report.tcl flow/global_route.tcl \
    flow/hold_prune.tcl FORCE
	$(content_stamp)

$(LAYOUT_DIR)/global_route.odb: $(LAYOUT_DIR)/global_route.sum
	$(LAYOUT_RUN) flow/global_route.tcl > $(LAYOUT_DIR)/global_route.log 2>&1 || { tail -20 $(LAYOUT_DIR)/global_route.log; exit 1; }
	@cat $(LAYOUT_DIR)/reports/global_route.rpt

$(LAYOUT_DIR)/detail_route.sum: $(LAYOUT_DIR)/global_route.odb $(LAYOUT_COMMON) flow/report.tcl flow/route_repair.tcl flow/detail_route.tcl FORCE
	$(content_stamp)

$(LAYOUT_DIR)/detail_route.odb: $(LAYOUT_DIR)/detail_route.sum
	$(LAYOUT_RUN) flow/detail_route.tcl > $(LAYOUT_DIR)/detail_route.log 2>&1 || { tail -20 $(LAYOUT_DIR)/detail_route.log; exit 1; }

# Shift mode's hold buffer counts for the routed ECO, from a session of its own
$(LAYOUT_DIR)/hold_shift.sum: $(LAYOUT_DIR)/detail_route.odb $(LAYOUT_COMMON) constraints/magpie_tsu_shift.sdc \
    flow/hold_prune.tcl flow/hold_shift.tcl FORCE
	$(content_stamp)

$(LAYOUT_DIR)/hold_shift_fits.txt: $(LAYOUT_DIR)/hold_shift.sum
	$(LAYOUT_RUN) flow/hold_shift.tcl > $(LAYOUT_DIR)/hold_shift.log 2>&1 || { tail -20 $(LAYOUT_DIR)/hold_shift.log; exit 1; }
	@grep 'hold buffer chains judged' $(LAYOUT_DIR)/hold_shift.log

$(LAYOUT_DIR)/eco.sum: $(LAYOUT_DIR)/detail_route.odb $(LAYOUT_DIR)/hold_shift_fits.txt $(LAYOUT_COMMON) flow/report.tcl \
    flow/route_repair.tcl flow/hold_prune.tcl flow/eco.tcl FORCE
	$(content_stamp)

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/eco.sum
	$(LAYOUT_RUN) flow/eco.tcl > $(LAYOUT_DIR)/eco.log 2>&1 || { tail -20 $(LAYOUT_DIR)/eco.log; exit 1; }
	@cat $(LAYOUT_DIR)/reports/eco_before.rpt

$(LAYOUT_DIR)/port_hold.sum: $(LAYOUT_DIR)/eco.odb $(LAYOUT_COMMON) flow/route_repair.tcl flow/eco_lib.tcl \
    flow/port_hold.tcl FORCE
	$(content_stamp)

$(LAYOUT_DIR)/port_hold.odb: $(LAYOUT_DIR)/port_hold.sum
	PORT_HOLD_MODE=func $(LAYOUT_RUN) flow/port_hold.tcl > $(LAYOUT_DIR)/port_hold.log 2>&1 || { tail -20 $(LAYOUT_DIR)/port_hold.log; exit 1; }
	@grep '^port hold' $(LAYOUT_DIR)/port_hold.log

$(LAYOUT_DIR)/port_hold_shift.sum: $(LAYOUT_DIR)/port_hold.odb $(LAYOUT_COMMON) $(SHIFT_SDC) flow/route_repair.tcl \
    flow/eco_lib.tcl flow/port_hold.tcl FORCE
	$(content_stamp)

$(LAYOUT_DIR)/port_hold_shift.odb: $(LAYOUT_DIR)/port_hold_shift.sum
	PORT_HOLD_MODE=shift $(LAYOUT_RUN) flow/port_hold.tcl > $(LAYOUT_DIR)/port_hold_shift.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/port_hold_shift.log; exit 1; }
	@grep '^port hold' $(LAYOUT_DIR)/port_hold_shift.log

$(LAYOUT_DIR)/final.sum: $(LAYOUT_DIR)/port_hold_shift.odb $(LAYOUT_COMMON) flow/report.tcl flow/finish.tcl FORCE
	$(content_stamp)

$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/final.sum
	$(LAYOUT_RUN) flow/finish.tcl > $(LAYOUT_DIR)/final.log 2>&1 || { tail -20 $(LAYOUT_DIR)/final.log; exit 1; }
	@cat $(LAYOUT_DIR)/reports/final.rpt

# The finish stage writes the DEF, netlist and parasitics under the design's name.
$(LAYOUT_DIR)/magpie_tsu.def $(LAYOUT_DIR)/magpie_tsu.v $(LAYOUT_DIR)/magpie_tsu.spef: $(LAYOUT_DIR)/final.odb ;

# Each DEF is written beside its database.
$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb ;

# HAND-OFF VIEWS
# One session for each corner's Liberty model and mean clock arrival; the raw LEF abstract and the ports'
# reach into the SRAMs come with the slow one.
VIEW_DIR := $(BUILD)/views
VIEW_INPUTS := $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/magpie_tsu.spef $(VIEW_DIR)/magpie_tsu_views.sdc \
  flow/settings.tcl flow/libraries.tcl flow/views.tcl
VIEW_RUN = BUILD_DIR=$(LAYOUT_DIR) VIEW_SDC=$(VIEW_DIR)/magpie_tsu_views.sdc /usr/bin/time -f %e -o $(VIEW_DIR)/views_$(1).time \
  $(LAYOUT_TOOL) -exit -threads 4

$(VIEW_DIR)/magpie_tsu_SS.lib $(VIEW_DIR)/magpie_tsu_raw.lef $(VIEW_DIR)/sram_ports.txt $(VIEW_DIR)/clock_arrival_SS.txt &: \
    $(VIEW_INPUTS)
	VIEW_CORNER=slow VIEW_LIB=$(VIEW_DIR)/magpie_tsu_SS.lib VIEW_LEF=$(VIEW_DIR)/magpie_tsu_raw.lef \
	  VIEW_SRAM_PORTS=$(VIEW_DIR)/sram_ports.txt VIEW_ARRIVAL=$(VIEW_DIR)/clock_arrival_SS.txt \
	  $(call VIEW_RUN,SS) flow/views.tcl \
	  > $(VIEW_DIR)/views_SS.log 2>&1 || { tail -20 $(VIEW_DIR)/views_SS.log; exit 1; }

$(VIEW_DIR)/magpie_tsu_FF.lib $(VIEW_DIR)/clock_arrival_FF.txt &: $(VIEW_INPUTS)
	VIEW_CORNER=fast VIEW_LIB=$(VIEW_DIR)/magpie_tsu_FF.lib VIEW_ARRIVAL=$(VIEW_DIR)/clock_arrival_FF.txt \
	  $(call VIEW_RUN,FF) flow/views.tcl \
	  > $(VIEW_DIR)/views_FF.log 2>&1 || { tail -20 $(VIEW_DIR)/views_FF.log; exit 1; }

# MODEL COMPARISON
# Flat timing of the routed block at each corner, in the timer that wrote the models.
COMPARE_INPUTS := $(VIEW_DIR)/magpie_tsu.v $(VIEW_DIR)/magpie_tsu.spef $(VIEW_DIR)/magpie_tsu_func.sdc flow/model_compare.tcl
COMPARE_RUN = COMPARE_CORNER=$(1) COMPARE_NETLIST=$(VIEW_DIR)/magpie_tsu.v COMPARE_SPEF=$(VIEW_DIR)/magpie_tsu.spef \
  COMPARE_SDC=$(VIEW_DIR)/magpie_tsu_func.sdc COMPARE_OUT=$(2)

$(VIEW_DIR)/flat_SS.tsv: $(COMPARE_INPUTS)
	$(call COMPARE_RUN,slow,$@) $(LAYOUT_TOOL) -exit -no_init -threads 4 flow/model_compare.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -20 $(@:.tsv=.log); exit 1; }

$(VIEW_DIR)/flat_FF.tsv: $(COMPARE_INPUTS)
	$(call COMPARE_RUN,fast,$@) $(LAYOUT_TOOL) -exit -no_init -threads 4 flow/model_compare.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -20 $(@:.tsv=.log); exit 1; }
