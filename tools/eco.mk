# Rules that run synthesis, the layout tool and the equivalence checker for the rate limit ECO. The top-level
# Makefile sets ECO_DIR, ECO_RTL, ECO_SYNTH_DIR and ECO_LAYOUT_DIR and includes this file after tools/flow.mk
# and tools/check.mk.

# SYNTHESIS OF THE PATCHED RTL
# The sign-off equivalence check proves the ECO's routed netlist against this netlist.
$(ECO_SYNTH_DIR)/synth.sum: $(ECO_RTL) $(FUNC_SDC) tools/synth.tcl FORCE
	$(content_stamp)

$(ECO_SYNTH_DIR)/magpie_tsu.v: $(ECO_SYNTH_DIR)/synth.sum
	$(SYNTH_TOOL) tools/synth.tcl $(ECO_SYNTH_DIR) $(FUNC_SDC) magpie_tsu $(ECO_RTL) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -e '^cells' -e '^registers' $(ECO_SYNTH_DIR)/synth.log

# THE ECO ON RELEASE 1.2'S ROUTED DATABASE
$(ECO_LAYOUT_DIR)/eco.sum: $(ECO_START_DB) $(LAYOUT_COMMON) flow/report.tcl flow/route_repair.tcl \
    eco/rate_limit/eco.tcl FORCE
	$(content_stamp)

$(ECO_LAYOUT_DIR)/final.odb: $(ECO_LAYOUT_DIR)/eco.sum
	ECO_START=$(ECO_START_DB) BUILD_DIR=$(ECO_LAYOUT_DIR) /usr/bin/time -f %e -o $(ECO_LAYOUT_DIR)/eco.time \
	  $(LAYOUT_TOOL) -exit eco/rate_limit/eco.tcl > $(ECO_LAYOUT_DIR)/eco.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/eco.log; exit 1; }
	@cat $(ECO_LAYOUT_DIR)/reports/final.rpt

$(ECO_LAYOUT_DIR)/magpie_tsu.def $(ECO_LAYOUT_DIR)/magpie_tsu.v $(ECO_LAYOUT_DIR)/magpie_tsu.spef: $(ECO_LAYOUT_DIR)/final.odb ;

# ROUTED NETLIST AGAINST THE PATCHED RTL
# The proof of the release's netlist, run on the ECO's netlist with the patched RTL and its synthesis.
.PHONY: eco-equiv
eco-equiv: $(ECO_LAYOUT_DIR)/magpie_tsu.v $(ECO_SYNTH_DIR)/magpie_tsu.v
	$(MAKE) --no-print-directory equiv-route SYNTH_DIR=$(ECO_SYNTH_DIR) RTL="$(ECO_RTL)" \
	  ROUTED_NETLIST=$(ECO_LAYOUT_DIR)/magpie_tsu.v EQUIV_ROUTE_DIR=$(realpath $(BUILD))/eco/rate_limit/equiv $(ECO_AS_BUILT)

# HAND-OFF VIEWS OF THE ECO
# The release's view rules, run on the ECO's layout into a folder of its own. The ECO's layout files are taken
# as they are, so that the release's stage rules never run in the ECO's folder.
ECO_VIEW_DIR := $(ECO_DIR)/views
.PHONY: eco-views
eco-views: $(ECO_LAYOUT_DIR)/magpie_tsu.gds
	$(MAKE) --no-print-directory $(ECO_VIEW_DIR)/check.txt $(ECO_VIEW_DIR)/model_check.txt \
	  LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEW_DIR=$(ECO_VIEW_DIR) VIEW_COMMIT=$(VIEW_COMMIT) $(ECO_AS_BUILT) \
	  -o $(ECO_LAYOUT_DIR)/magpie_tsu.gds
	@grep '^PASS views' $(ECO_VIEW_DIR)/check.txt
	@grep '^PASS models' $(ECO_VIEW_DIR)/model_check.txt
