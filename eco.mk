# ============================================================================
# eco.mk  Timing repair of the routed layout on sign-off's wires
# ============================================================================

ECO := $(BUILD)/7_eco

.PHONY: eco eco_timing

# ----------------------------------------------------------------------------
# Repair, fill and checks
# ----------------------------------------------------------------------------

# The glitch screen's nets and limit are those of make glitch-screen.
ECO_GLITCH = GLITCH_LIMIT_PCT=$(GLITCH_LIMIT_PCT) GLITCH_RESET_SYNC="$(GLITCH_RESET_SYNC)" GLITCH_PORTS="$(GLITCH_PORTS)"

$(ECO).stamp: $(BUILD)/6_final.odb FORCE
	$(call stamp,$(BUILD)/6_final.def $(FLOW_SDC) $(FLOW_SETUP) flow/parasitics.tcl flow/eco.tcl flow/spare_cells.tcl flow/glitch_nets.tcl scripts/glitch_screen.py $(REPAIR_SETTINGS),$(LATE_SETTINGS) $(ECO_GLITCH))

$(ECO).odb: $(ECO).stamp
	$(call layout,flow/eco.tcl,$(BUILD)/6_final.odb,$(ECO),CORNERS="$(LATE_CORNERS)" $(ECO_GLITCH))

$(ECO).gds: $(ECO).odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO).def --tech $(LAYER_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --gds $(CELL_GDS) $(SRAM_GDS) --top $(TOP) \
	  --out $@ > $(LOGS)/7_eco_gds.log 2>&1 || { tail -n 20 $(LOGS)/7_eco_gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Timing of the repaired layout
# ----------------------------------------------------------------------------

# One session for each mode and corner, as sign-off times them
TIMING_VIEWS := func_slow func_fast shift_slow shift_fast
ECO_TIMING   := $(TIMING_VIEWS:%=$(REPORTS)/7_eco_timing_%.rpt)

$(REPORTS)/7_eco_timing_%.rpt: $(ECO).odb $(SHIFT_SDC) $(FLOW_SDC) $(FLOW_SETUP) flow/report_final.tcl flow/report_clocks.tcl \
    flow/report_scan_enable.tcl flow/clock_arrival.tcl
	$(call layout,flow/report_final.tcl,$(ECO).odb,$(ECO)_timing_$*,$(call timing_view,$*))

eco_timing: $(ECO_TIMING)
	@cat $^ | grep -E '^TIMING '
	@cat $(REPORTS)/7_eco_timing_shift_*_scan_enable.rpt

# The stage fails on any violation that the router or the antenna check
# leaves, with its results kept for a look.
eco: $(ECO).gds eco_timing
	@grep -E '^ECO ' $(REPORTS)/7_eco.rpt
	@grep -q -E '^ECO router violations 0, antenna violations 0$$' $(REPORTS)/7_eco.rpt \
	  || { echo "router or antenna violations after the repair"; exit 1; }
