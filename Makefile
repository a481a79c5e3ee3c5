# ============================================================================
# Makefile  Build of the read channel from RTL to layout
# ============================================================================

include tools/tools.mk

TOP     := itabirite_rdc
THREADS := 8
N_TAPS  ?= 21

BUILD   := build/flow
REPORTS := $(BUILD)/reports
LOGS    := $(BUILD)/logs

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

KIT_REF       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_TECH_LEF  := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
KIT_CELL_LEF  := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
KIT_SRAM_LEF  := $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# The layout reads the platform's LEF views, as sign-off does. Its technology
# LEF names the via rules differently from the kit's, and a DEF must match.
PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF      := $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
CELL_GDS      := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS      := $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
LAYER_TECH    := $(PLATFORM_DIR)/sg13g2.lyt

# Every stage reads the platform's Liberty files, which sign-off reads too.
# The kit's newer copies give the same cells up to 0.13 ns slower on a path.
# Synthesis keeps the kit's LEF views for its wire estimates.
LIB_DIR       := $(PLATFORM_DIR)/lib
CELL_LIB_SLOW := $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW := $(LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
CELL_LIB_FAST := $(LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_FAST := $(LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

# Clock gates stay as instantiated, scan flops come with scan insertion, and
# the rest are physical or three-state cells.
DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
            sg13g2_sdf* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp \
            sg13g2_fill_* sg13g2_decap_*

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL       := $(sort $(wildcard rtl/*.sv))
FUNC_SDC  := constraints/func.sdc constraints/interfaces.sdc constraints/paths.sdc
SHIFT_SDC := constraints/shift.sdc constraints/interfaces.sdc constraints/paths.sdc constraints/scan.sdc \
             constraints/scan_enable.sdc
SDC_DIR   := $(abspath $(dir $(realpath $(shell command -v signoff)))..)

# The layout stages read the functional constraints with the scan ports and
# the clk duty-cycle window, and leave the test controls free
# (flow/constraints.tcl). Synthesis reads neither of the last two.
FLOW_SDC  := $(FUNC_SDC) constraints/scan.sdc constraints/duty_cycle.sdc
FLOW_SETUP := flow/setup.tcl flow/constraints.tcl flow/parasitics.tcl flow/extract.tcl

# Core width and height in um once the outline is frozen; empty sizes the
# core from the synthesized cells.
CORE_SIZE ?= 2189.28 1459.08

# Corners of the stages from the clock tree on
LATE_CORNERS := slow fast

LAYOUT_SETTINGS = $(LAYOUT_RUN) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(DONT_USE)
LATE_SETTINGS   = $(LAYOUT_SETTINGS) $(CELL_LIB_FAST) $(SRAM_LIB_FAST) $(LATE_CORNERS) $(CTS_TOOL_ARGS)

SCAN_CHAINS := $(BUILD)/scan_chains.txt

# The routing and ECO stages extract their wires as sign-off does, with
# OpenROAD in a session of its own.
EXTRACT_RUN ?= openroad -no_splash -exit

export TOP THREADS BUILD REPORTS PLATFORM_DIR TECH_LEF CELL_LEF SRAM_LEF
export CELL_LIB_SLOW SRAM_LIB_SLOW CELL_LIB_FAST SRAM_LIB_FAST DONT_USE
export FUNC_SDC SHIFT_SDC FLOW_SDC CORE_SIZE SCAN_CHAINS CTS_TOOL_ARGS EXTRACT_RUN REPAIR_SETTINGS

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# A stamp holds the checksums of a stage's inputs and its settings, and is
# rewritten only when they change, so a stage reruns on new content alone.
define stamp
	@mkdir -p $(@D) $(REPORTS) $(LOGS)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A layout stage: script, input, output and settings in the environment; its
# log ends up in logs/ and its run time in logs/runtimes.txt.
define layout
	@echo "stage $(notdir $(3))"
	@start=$$(date +%s); \
	STAGE_IN=$(2) STAGE_OUT=$(3) $(4) $(LAYOUT_RUN) -log $(LOGS)/$(notdir $(3)).log $(1) > /dev/null \
	  || { tail -n 20 $(LOGS)/$(notdir $(3)).log; exit 1; }; \
	echo "$(notdir $(3)) $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtimes.txt
endef

# A stage that fails leaves no database behind.
.DELETE_ON_ERROR:

.PHONY: all synth floorplan place cts global_route route final gds picture timing
.PHONY: check_floorplan early clean FORCE

all: final gds picture timing check_floorplan

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_NETLIST := $(BUILD)/1_synth.v
export SYNTH_NETLIST

$(BUILD)/1_synth.stamp: FORCE
	$(call stamp,$(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_RUN) N_TAPS=$(N_TAPS) $(DONT_USE) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEF))

$(SYNTH_NETLIST): $(BUILD)/1_synth.stamp
	SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL)" \
	SYNTH_PARAMETERS="N_TAPS=$(N_TAPS)" SYNTH_SDC="$(FUNC_SDC)" SYNTH_SDC_DIR=$(SDC_DIR) \
	SYNTH_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEF)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_REPORTS=$(REPORTS) SYNTH_NETLIST=$@.tmp \
	$(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1 || { tail -n 20 $(LOGS)/1_synth.log; exit 1; }
	mv $@.tmp $@

synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ----------------------------------------------------------------------------

$(BUILD)/2_1_floorplan.stamp: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(FUNC_SDC) $(FLOW_SETUP) flow/floorplan.tcl flow/tracks.tcl flow/pin_map.csv,$(LAYOUT_SETTINGS) core $(CORE_SIZE))

$(BUILD)/2_1_floorplan.odb: $(BUILD)/2_1_floorplan.stamp
	$(call layout,flow/floorplan.tcl,$(SYNTH_NETLIST),$(BUILD)/2_1_floorplan)

# Flops become scan flops ahead of the grid, which the swap cannot follow.
$(BUILD)/2_2_scan.stamp: $(BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_1_floorplan.def $(FLOW_SETUP) flow/scan_swap.tcl,$(LAYOUT_SETTINGS))

$(BUILD)/2_2_scan.odb: $(BUILD)/2_2_scan.stamp
	$(call layout,flow/scan_swap.tcl,$(BUILD)/2_1_floorplan.odb,$(BUILD)/2_2_scan)

$(BUILD)/2_3_grid.stamp: $(BUILD)/2_2_scan.odb FORCE
	$(call stamp,$(BUILD)/2_2_scan.def $(FLOW_SETUP) flow/grid.tcl,$(LAYOUT_SETTINGS))

$(BUILD)/2_3_grid.odb: $(BUILD)/2_3_grid.stamp
	$(call layout,flow/grid.tcl,$(BUILD)/2_2_scan.odb,$(BUILD)/2_3_grid)

floorplan: $(BUILD)/2_3_grid.odb

# ----------------------------------------------------------------------------
# Placement and scan chains
# ----------------------------------------------------------------------------

$(BUILD)/3_1_place.stamp: $(BUILD)/2_3_grid.odb FORCE
	$(call stamp,$(BUILD)/2_3_grid.def $(FLOW_SDC) $(FLOW_SETUP) flow/place.tcl flow/scan_enable.tcl flow/report_timing.tcl,$(LAYOUT_SETTINGS))

$(BUILD)/3_1_place.odb: $(BUILD)/3_1_place.stamp
	$(call layout,flow/place.tcl,$(BUILD)/2_3_grid.odb,$(BUILD)/3_1_place)

$(BUILD)/3_2_stitch.stamp: $(BUILD)/3_1_place.odb FORCE
	$(call stamp,$(BUILD)/3_1_place.def $(FLOW_SDC) $(FLOW_SETUP) flow/scan_stitch.tcl flow/report_timing.tcl,$(LAYOUT_SETTINGS))

$(BUILD)/3_2_stitch.odb: $(BUILD)/3_2_stitch.stamp
	$(call layout,flow/scan_stitch.tcl,$(BUILD)/3_1_place.odb,$(BUILD)/3_2_stitch)

$(SCAN_CHAINS): $(BUILD)/3_2_stitch.odb

place: $(BUILD)/3_2_stitch.odb

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

$(BUILD)/4_cts.stamp: $(BUILD)/3_2_stitch.odb FORCE
	$(call stamp,$(BUILD)/3_2_stitch.def $(FLOW_SDC) $(FLOW_SETUP) flow/cts.tcl flow/report_timing.tcl flow/report_clocks.tcl flow/clock_arrival.tcl,$(LATE_SETTINGS))

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.stamp
	$(call layout,flow/cts.tcl,$(BUILD)/3_2_stitch.odb,$(BUILD)/4_cts,CORNERS="$(LATE_CORNERS)")

cts: $(BUILD)/4_cts.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(BUILD)/5_1_global_route.stamp: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(BUILD)/4_cts.def $(FLOW_SDC) $(FLOW_SETUP) flow/global_route.tcl flow/report_timing.tcl,$(LATE_SETTINGS))

$(BUILD)/5_1_global_route.odb: $(BUILD)/5_1_global_route.stamp
	$(call layout,flow/global_route.tcl,$(BUILD)/4_cts.odb,$(BUILD)/5_1_global_route,CORNERS="$(LATE_CORNERS)")

global_route: $(BUILD)/5_1_global_route.odb

$(BUILD)/5_2_route.stamp: $(BUILD)/5_1_global_route.odb FORCE
	$(call stamp,$(BUILD)/5_1_global_route.def $(MODE_SDC_func) $(MODE_SDC_shift) $(FLOW_SETUP) flow/modes.tcl flow/route.tcl $(REPAIR_SETTINGS),$(LATE_SETTINGS))

$(BUILD)/5_2_route.odb: $(BUILD)/5_2_route.stamp
	$(call layout,flow/route.tcl,$(BUILD)/5_1_global_route.odb,$(BUILD)/5_2_route,CORNERS="$(LATE_CORNERS)" \
	  MODE_SDC_FUNC="$(MODE_SDC_func)" MODE_SDC_SHIFT="$(MODE_SDC_shift)")

route: $(BUILD)/5_2_route.odb

$(BUILD)/6_final.stamp: $(BUILD)/5_2_route.odb FORCE
	$(call stamp,$(BUILD)/5_2_route.def $(FLOW_SETUP) flow/final.tcl,$(LATE_SETTINGS))

$(BUILD)/6_final.odb: $(BUILD)/6_final.stamp
	$(call layout,flow/final.tcl,$(BUILD)/5_2_route.odb,$(BUILD)/6_final,CORNERS="$(LATE_CORNERS)")

final: $(BUILD)/6_final.odb

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD)/6_final.def --tech $(LAYER_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --gds $(CELL_GDS) $(SRAM_GDS) --top $(TOP) \
	  --out $@ > $(LOGS)/6_final_gds.log 2>&1 || { tail -n 20 $(LOGS)/6_final_gds.log; exit 1; }

gds: $(BUILD)/6_final.gds

$(BUILD)/layout.png: $(BUILD)/6_final.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
	  PICTURE_DEF=$(BUILD)/6_final.def PICTURE=$@ \
	  openroad -no_splash -exit scripts/layout_picture.tcl > $(LOGS)/layout_picture.log 2>&1 \
	  || { tail -n 20 $(LOGS)/layout_picture.log; exit 1; }

picture: $(BUILD)/layout.png

# ----------------------------------------------------------------------------
# Timing of the routed layout
# ----------------------------------------------------------------------------

# One session for each mode and corner, with the constraints as sign-off
# reads them
MODE_SDC_func  := $(FUNC_SDC) constraints/scan.sdc constraints/duty_cycle.sdc
MODE_SDC_shift := $(SHIFT_SDC)
timing_view = MODE=$(word 1,$(subst _, ,$(1))) CORNERS=$(word 2,$(subst _, ,$(1))) \
  MODE_SDC="$(MODE_SDC_$(word 1,$(subst _, ,$(1))))"

FINAL_TIMING := $(addprefix $(REPORTS)/7_timing_,$(addsuffix .rpt,func_slow func_fast shift_slow shift_fast))

$(REPORTS)/7_timing_%.rpt: $(BUILD)/6_final.odb $(SHIFT_SDC) $(FLOW_SDC) $(FLOW_SETUP) flow/report_final.tcl flow/report_clocks.tcl \
    flow/report_scan_enable.tcl flow/clock_arrival.tcl
	$(call layout,flow/report_final.tcl,$(BUILD)/6_final.odb,$(BUILD)/7_timing_$*,$(call timing_view,$*))

timing: $(FINAL_TIMING)
	@cat $^ | grep -E '^TIMING '
	@cat $(REPORTS)/7_timing_shift_*_scan_enable.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_DB ?= $(BUILD)/3_2_stitch.odb

check_floorplan: $(CHECK_DB) $(SYNTH_NETLIST)
	$(call layout,flow/check_floorplan.tcl,$(CHECK_DB),$(BUILD)/check_floorplan)
	@grep -E '^(PASS|FAIL) ' $(LOGS)/check_floorplan.log

early: $(BUILD)/3_2_stitch.odb
	$(SIGNOFF_RUN) signoff/$(TOP).toml --early $(BUILD)/3_2_stitch.def

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Project checks and landing checks
# ----------------------------------------------------------------------------

include checks.mk
include eco.mk
include views.mk
include harness.mk
include reports.mk
include ci.mk
include stack.mk
include integration.mk
include signoff.mk
