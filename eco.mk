# ============================================================================
# eco.mk  Timing repair of the routed layout on sign-off's wires
# ============================================================================

ECO := $(BUILD)/7_eco

.PHONY: eco eco_timing

# ----------------------------------------------------------------------------
# Repair, fill and checks
# ----------------------------------------------------------------------------

$(ECO).stamp: $(BUILD)/6_final.odb FORCE
	$(call stamp,$(BUILD)/6_final.def $(FLOW_SDC) $(FLOW_SETUP) flow/parasitics.tcl flow/eco.tcl,$(LATE_SETTINGS))

$(ECO).odb: $(ECO).stamp
	$(call layout,flow/eco.tcl,$(BUILD)/6_final.odb,$(ECO),CORNERS="$(LATE_CORNERS)")

$(ECO).gds: $(ECO).odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO).def --tech $(LAYER_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --gds $(CELL_GDS) $(SRAM_GDS) --top $(TOP) \
	  --out $@ > $(LOGS)/7_eco_gds.log 2>&1 || { tail -n 20 $(LOGS)/7_eco_gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Timing of the repaired layout
# ----------------------------------------------------------------------------

$(REPORTS)/7_eco_timing_func.rpt: $(ECO).odb $(FUNC_SDC) constraints/scan.sdc flow/report_final.tcl flow/parasitics.tcl
	$(call layout,flow/report_final.tcl,$(ECO).odb,$(ECO)_timing_func,CORNERS="$(LATE_CORNERS)" MODE=func MODE_SDC="$(FUNC_SDC) constraints/scan.sdc")

$(REPORTS)/7_eco_timing_shift.rpt: $(ECO).odb $(SHIFT_SDC) flow/report_final.tcl flow/parasitics.tcl
	$(call layout,flow/report_final.tcl,$(ECO).odb,$(ECO)_timing_shift,CORNERS="$(LATE_CORNERS)" MODE=shift MODE_SDC="$(SHIFT_SDC)")

eco_timing: $(REPORTS)/7_eco_timing_func.rpt $(REPORTS)/7_eco_timing_shift.rpt
	@cat $^ | grep -E '^TIMING '

# The stage fails on any violation that the router or the antenna check
# leaves, with its results kept for a look.
eco: $(ECO).gds eco_timing
	@grep -E '^ECO ' $(REPORTS)/7_eco.rpt
	@grep -q -E '^ECO router violations 0, antenna violations 0$$' $(REPORTS)/7_eco.rpt \
	  || { echo "router or antenna violations after the repair"; exit 1; }
