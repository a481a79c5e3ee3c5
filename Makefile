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
CELL_LIB_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
KIT_TECH_LEF  := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
KIT_CELL_LEF  := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
KIT_SRAM_LEF  := $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# The layout reads the platform's LEF views, as sign-off does. Its technology
# LEF names the via rules differently from the kit's, and a DEF must match.
PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF      := $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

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
SHIFT_SDC := constraints/shift.sdc constraints/interfaces.sdc constraints/paths.sdc constraints/scan.sdc
SDC_DIR   := $(abspath $(dir $(realpath $(shell command -v signoff)))..)

FLOW_SETUP := flow/setup.tcl

# Core width and height in um once the outline is frozen; empty sizes the
# core from the synthesized cells.
CORE_SIZE ?=

LAYOUT_SETTINGS = $(LAYOUT_RUN) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(DONT_USE)

export TOP THREADS BUILD REPORTS PLATFORM_DIR TECH_LEF CELL_LEF SRAM_LEF
export CELL_LIB_SLOW SRAM_LIB_SLOW DONT_USE FUNC_SDC SHIFT_SDC CORE_SIZE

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

# A layout stage: script, input and output; its log ends up in logs/.
define layout
	STAGE_IN=$(2) STAGE_OUT=$(3) $(LAYOUT_RUN) -log $(LOGS)/$(notdir $(3)).log $(1) > /dev/null \
	  || { tail -n 20 $(LOGS)/$(notdir $(3)).log; exit 1; }
endef

# A stage that fails leaves no database behind.
.DELETE_ON_ERROR:

.PHONY: all synth floorplan place check_floorplan early clean FORCE

all: place check_floorplan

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
# Floorplan and power grid
# ----------------------------------------------------------------------------

$(BUILD)/2_floorplan.stamp: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(FUNC_SDC) $(FLOW_SETUP) flow/floorplan.tcl flow/tracks.tcl,$(LAYOUT_SETTINGS) core $(CORE_SIZE))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp
	$(call layout,flow/floorplan.tcl,$(SYNTH_NETLIST),$(BUILD)/2_floorplan)

$(BUILD)/3_grid.stamp: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.def $(FLOW_SETUP) flow/grid.tcl,$(LAYOUT_SETTINGS))

$(BUILD)/3_grid.odb: $(BUILD)/3_grid.stamp
	$(call layout,flow/grid.tcl,$(BUILD)/2_floorplan.odb,$(BUILD)/3_grid)

floorplan: $(BUILD)/3_grid.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(BUILD)/4_place.stamp: $(BUILD)/3_grid.odb FORCE
	$(call stamp,$(BUILD)/3_grid.def $(FUNC_SDC) $(FLOW_SETUP) flow/place.tcl flow/report_timing.tcl,$(LAYOUT_SETTINGS))

$(BUILD)/4_place.odb: $(BUILD)/4_place.stamp
	$(call layout,flow/place.tcl,$(BUILD)/3_grid.odb,$(BUILD)/4_place)

place: $(BUILD)/4_place.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_DB ?= $(BUILD)/4_place.odb

check_floorplan: $(CHECK_DB) $(SYNTH_NETLIST)
	$(call layout,flow/check_floorplan.tcl,$(CHECK_DB),$(BUILD)/check_floorplan)
	@grep -E '^(PASS|FAIL) ' $(LOGS)/check_floorplan.log

early: $(BUILD)/4_place.odb
	$(SIGNOFF_RUN) signoff/$(TOP).toml --early $(BUILD)/4_place.def

clean:
	rm -rf $(BUILD)
