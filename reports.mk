# ============================================================================
# reports.mk  Binding paths and unit placement of the routed layout
# ============================================================================

ifeq ($(origin LAYOUT_RUN),undefined)
include tools/tools.mk
endif

BUILD        ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
FUNC_SDC     ?= constraints/func.sdc constraints/interfaces.sdc constraints/paths.sdc
SHIFT_SDC    ?= constraints/shift.sdc constraints/interfaces.sdc constraints/paths.sdc constraints/scan.sdc constraints/scan_enable.sdc

# The routed database and the per-corner wires that its timing report wrote
RECORD_DB        ?= $(BUILD)/7_eco.odb
RECORD_SPEF_slow ?= $(basename $(RECORD_DB))_timing_func_slow_slow.spef
RECORD_SPEF_fast ?= $(basename $(RECORD_DB))_timing_func_fast_fast.spef

# Commit and stage named in the excerpt's title
RECORD_NAME ?= $(shell git rev-parse --short HEAD) $(notdir $(basename $(RECORD_DB)))

RECORD         := build/record
RECORD_THREADS ?= 2

# ----------------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------------

# Sign-off times with the platform's Liberty copies, so these reports do too.
RECORD_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
RECORD_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

RECORD_SDC_func  = $(FUNC_SDC) constraints/scan.sdc constraints/duty_cycle.sdc
RECORD_SDC_shift = $(SHIFT_SDC)

# A tenth of the 6.25 ns sample clock period
RECORD_MARGIN_NS := 0.625

RECORD_SESSIONS := func_slow func_fast shift_slow shift_fast
RECORD_PATHS    := $(RECORD_SESSIONS:%=$(RECORD)/paths_%.rpt)

.PHONY: paths units half-cycle

# ----------------------------------------------------------------------------
# Binding paths, one session for each mode and corner
# ----------------------------------------------------------------------------

# The reports read what the flow left and build nothing, so a missing
# database or wires older than it stop them.
RECORD_INPUTS = test -s $(RECORD_DB) || { echo "FAIL  no database $(RECORD_DB)"; exit 1; }

$(RECORD)/paths_%.rpt $(RECORD)/units.rpt: THREADS = $(RECORD_THREADS)

$(RECORD)/paths_%.rpt: flow/report_paths.tcl $(RECORD_SDC_func) $(SHIFT_SDC) FORCE
	@mkdir -p $(RECORD)
	@$(RECORD_INPUTS); \
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	case $$corner in slow) libs="$(RECORD_LIBS_slow)"; spef="$(RECORD_SPEF_slow)";; \
	                 fast) libs="$(RECORD_LIBS_fast)"; spef="$(RECORD_SPEF_fast)";; esac; \
	case $$mode in func) sdc="$(RECORD_SDC_func)";; shift) sdc="$(RECORD_SDC_shift)";; esac; \
	if [ ! -s $$spef ] || [ $(RECORD_DB) -nt $$spef ]; then \
	  echo "FAIL  paths $*: wires $$spef missing or older than $(RECORD_DB)"; exit 1; \
	fi; \
	STAGE_IN=$(RECORD_DB) PATHS_SPEF=$$spef PATHS_LIBS="$$libs" MODE=$$mode MODE_SDC="$$sdc" \
	  PATHS_CORNER=$$corner PATHS_MARGIN_NS=$(RECORD_MARGIN_NS) PATHS_OUT=$@.tmp \
	  $(LAYOUT_RUN) -log $(RECORD)/paths_$*.log flow/report_paths.tcl > /dev/null \
	  || { tail -n 5 $(RECORD)/paths_$*.log; echo "FAIL  paths $*"; exit 1; }
	@mv $@.tmp $@

$(RECORD)/paths.rst: $(RECORD_PATHS) scripts/paths_excerpt.py
	python3 scripts/paths_excerpt.py --name "$(RECORD_NAME)" --reports $(RECORD_PATHS) --out $@

paths: $(RECORD)/paths.rst
	@grep -h -E '^(WORST|CLASS)' $(RECORD_PATHS)

# ----------------------------------------------------------------------------
# Unit placement and its picture
# ----------------------------------------------------------------------------

$(RECORD)/units.rpt: flow/report_units.tcl FORCE
	@mkdir -p $(RECORD)
	@$(RECORD_INPUTS); \
	STAGE_IN=$(RECORD_DB) UNITS_OUT=$(RECORD)/units \
	  $(LAYOUT_RUN) -log $(RECORD)/units.log flow/report_units.tcl > /dev/null \
	  || { tail -n 5 $(RECORD)/units.log; echo "FAIL  units"; exit 1; }

$(RECORD)/placement.png: $(RECORD)/units.rpt scripts/placement_picture.py
	$(PYTHON_EXE) scripts/placement_picture.py --cells $(RECORD)/units.cells.csv --out $@

units: $(RECORD)/placement.png
	@cat $(RECORD)/units.rpt

# ----------------------------------------------------------------------------
# Half-cycle transfers of clk
# ----------------------------------------------------------------------------

# Worst transfer between the two edges of clk by kind, on the wires of the
# hand-off views, which are sign-off's extraction
HALF_CORNERS := slow fast
HALF_SPEF_slow = $(VIEWS)/$(TOP)_slow_1p08V_125C.spef
HALF_SPEF_fast = $(VIEWS)/$(TOP)_fast_1p32V_m40C.spef

$(RECORD)/half_cycle_%.rpt: THREADS = $(RECORD_THREADS)

$(RECORD)/half_cycle_%.rpt: flow/report_half_cycle.tcl flow/half_cycle.tcl $(RECORD_SDC_func) FORCE
	@mkdir -p $(RECORD)
	@$(RECORD_INPUTS); \
	if [ ! -s $(HALF_SPEF_$*) ] || [ $(RECORD_DB) -nt $(HALF_SPEF_$*) ]; then \
	  echo "FAIL  half-cycle $*: wires $(HALF_SPEF_$*) missing or older than $(RECORD_DB), run make views"; exit 1; \
	fi; \
	STAGE_IN=$(RECORD_DB) HALF_SPEF=$(HALF_SPEF_$*) HALF_LIBS="$(RECORD_LIBS_$*)" MODE_SDC="$(RECORD_SDC_func)" \
	  HALF_CORNER=$* HALF_OUT=$@.tmp \
	  $(LAYOUT_RUN) -log $(RECORD)/half_cycle_$*.log flow/report_half_cycle.tcl > /dev/null \
	  || { tail -n 5 $(RECORD)/half_cycle_$*.log; echo "FAIL  half-cycle $*"; exit 1; }
	@mv $@.tmp $@

half-cycle: $(HALF_CORNERS:%=$(RECORD)/half_cycle_%.rpt)
	@cat $^
