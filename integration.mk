# ============================================================================
# integration.mk  Coupling, supply current, seam and feeds for the chip
# ============================================================================

ifeq ($(origin LAYOUT_TOOL),undefined)
include tools/tools.mk
endif
include tools/integration_runs.mk

TOP          ?= itabirite_rdc
BUILD        ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
FUNC_SDC     ?= constraints/func.sdc constraints/interfaces.sdc constraints/paths.sdc
SHIFT_SDC    ?= constraints/shift.sdc constraints/interfaces.sdc constraints/paths.sdc constraints/scan.sdc

INTEGRATION         := build/integration
INTEGRATION_THREADS := 4

# ----------------------------------------------------------------------------
# Layout under analysis
# ----------------------------------------------------------------------------

# The final database and the files beside it under one stem. Another build
# is analysed by pointing INTEGRATION_FLOW at its flow folder.
INTEGRATION_FLOW    ?= $(BUILD)
INTEGRATION_STEM     = $(INTEGRATION_FLOW)/7_eco
INTEGRATION_DB       = $(INTEGRATION_STEM).odb
INTEGRATION_DEF      = $(INTEGRATION_STEM).def
INTEGRATION_GDS      = $(INTEGRATION_STEM).gds
INTEGRATION_NETLIST  = $(INTEGRATION_STEM).v
INTEGRATION_SYNTH    = $(INTEGRATION_FLOW)/1_synth.v
INTEGRATION_SPEF_slow = $(INTEGRATION_STEM)_timing_func_slow_slow.spef
INTEGRATION_SPEF_fast = $(INTEGRATION_STEM)_timing_func_fast_fast.spef

# Commit and stage named in the reports
INTEGRATION_NAME ?= $(shell git rev-parse --short HEAD) $(notdir $(INTEGRATION_STEM))

# The analyses read what the flow left and build nothing, so a missing file
# stops them.
integration_inputs = for file in $(1); do test -s $$file || { echo "FAIL  $@: no $$file"; exit 1; }; done

INTEGRATION_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
INTEGRATION_LIBS_typ  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
INTEGRATION_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

INTEGRATION_SDC_func  = $(FUNC_SDC) constraints/scan.sdc
INTEGRATION_SDC_shift = $(SHIFT_SDC)

.PHONY: integration coupling coupling-fault supply-current decap-drc seam seam-fault feeds feeds-fault

integration: coupling supply-current seam feeds

# ----------------------------------------------------------------------------
# Coupling
# ----------------------------------------------------------------------------

# The flow's parasitics keep every coupling above 0.1 fF as a pair, and the
# timer grounds them at factor 1, as sign-off does. Setup is read again at
# the slow corner with each coupling counted twice, a neighbour switching
# the other way, and hold at the fast corner with none, a neighbour
# switching with the victim.
COUPLING        := $(INTEGRATION)/coupling
COUPLING_SETUP  ?= 2
COUPLING_HOLD   ?= 0
COUPLING_MODES  := func shift
COUPLING_READINGS = $(foreach mode,$(COUPLING_MODES),\
  $(COUPLING)/$(mode)_slow_1.txt $(COUPLING)/$(mode)_slow_$(COUPLING_SETUP).txt \
  $(COUPLING)/$(mode)_fast_1.txt $(COUPLING)/$(mode)_fast_$(COUPLING_HOLD).txt)

# One session: mode, corner, factor, result file
define coupling_session
	@mkdir -p $(dir $(4))
	@$(call integration_inputs,$(INTEGRATION_DB) $(INTEGRATION_SPEF_$(2)))
	@THREADS=$(INTEGRATION_THREADS) STAGE_IN=$(INTEGRATION_DB) COUPLING_LIBS="$(INTEGRATION_LIBS_$(2))" \
	  COUPLING_SPEF=$(INTEGRATION_SPEF_$(2)) COUPLING_FACTOR=$(3) MODE=$(1) MODE_SDC="$(INTEGRATION_SDC_$(1))" \
	  COUPLING_CORNER=$(2) COUPLING_OUT=$(4).tmp \
	  $(INTEGRATION_RUN) -log $(basename $(4)).log flow/report_coupling.tcl > /dev/null \
	  || { tail -n 5 $(basename $(4)).log; echo "FAIL  coupling $(1) $(2) factor $(3)"; exit 1; }
	@mv $(4).tmp $(4)
endef

$(COUPLING)/%.txt: flow/report_coupling.tcl flow/path_classes.tcl $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(call coupling_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)),$@)

# Ground and coupling capacitance of each corner's file, in pF
$(COUPLING)/share.txt: FORCE
	@mkdir -p $(@D)
	@$(call integration_inputs,$(INTEGRATION_SPEF_slow) $(INTEGRATION_SPEF_fast))
	@for corner in slow fast; do \
	  case $$corner in slow) spef=$(INTEGRATION_SPEF_slow);; fast) spef=$(INTEGRATION_SPEF_fast);; esac; \
	  awk -v corner=$$corner '/^\*C_UNIT/ { unit = $$2 } /^\*CAP/ { inside = 1; next } /^\*(RES|END)/ { inside = 0 } \
	    inside && NF == 3 { ground += $$3 } inside && NF == 4 { coupling += $$4 } \
	    END { printf "%s ground %.1f coupling %.1f pF\n", corner, ground * unit, coupling * unit }' $$spef; \
	done > $@

coupling: $(COUPLING_READINGS) $(COUPLING)/share.txt scripts/coupling_table.py
	@python3 scripts/coupling_table.py --readings $(COUPLING_READINGS) --share $(COUPLING)/share.txt \
	  --name "$(INTEGRATION_NAME)" --report $(COUPLING)/coupling.rpt

# The planted fault is a pair of files whose couplings were grounded at
# extraction, each on its own net's node. The delays at factor 1 stay the
# same, and the table must refuse them.
COUPLING_FAULT := $(COUPLING)/fault

$(COUPLING_FAULT)/grounded_%.spef: FORCE
	@mkdir -p $(@D)
	@$(call integration_inputs,$(INTEGRATION_SPEF_$*))
	@awk '/^\*CAP/ { inside = 1 } /^\*(RES|END)/ { inside = 0 } \
	  inside && NF == 4 { print $$1, $$2, $$4; next } { print }' $(INTEGRATION_SPEF_$*) > $@

coupling-fault: $(COUPLING_FAULT)/grounded_slow.spef $(COUPLING_FAULT)/grounded_fast.spef
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) COUPLING=$(COUPLING_FAULT) \
	    INTEGRATION_SPEF_slow=$(COUPLING_FAULT)/grounded_slow.spef \
	    INTEGRATION_SPEF_fast=$(COUPLING_FAULT)/grounded_fast.spef coupling > $(COUPLING_FAULT)/table.log 2>&1; then \
	  echo "FAIL  coupling-fault: parasitics without couplings passed"; exit 1; \
	elif grep -q 'hold no coupling capacitance' $(COUPLING_FAULT)/table.log; then \
	  grep '^FAIL' $(COUPLING_FAULT)/table.log; echo "PASS  coupling-fault: parasitics without couplings fail"; \
	else \
	  cat $(COUPLING_FAULT)/table.log; echo "FAIL  coupling-fault: failed for another reason"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Supply feeds of the lower and the upper instance
# ----------------------------------------------------------------------------

# The chip's TopMetal2 straps run east to west every 200 um from y = 100 um
# of the lower instance's origin. The die height is no multiple of the
# pitch, so the upper instance meets them at other heights. Each instance
# gets a copy of the sign-off configuration with its own feeds, and sign-off
# runs its IR check on each.
FEEDS          := $(INTEGRATION)/feeds
FEEDS_FIRST_UM ?= 100
FEEDS_PITCH_UM ?= 200
FEEDS_SIDES    := lower upper
FEEDS_INSTANCE_lower := 0
FEEDS_INSTANCE_upper := 1

# The lower instance's feeds, found from the layout, must equal those that
# the configuration states.
FEEDS_COMPARE_lower := --compare

$(FEEDS)/$(TOP)_%.toml: signoff/$(TOP).toml scripts/feed_points.py FORCE
	@mkdir -p $(@D)
	@$(call integration_inputs,$(INTEGRATION_DEF) $(INTEGRATION_GDS) $(INTEGRATION_SYNTH))
	@python3 scripts/feed_points.py --def $(INTEGRATION_DEF) --config signoff/$(TOP).toml \
	  --first-um $(FEEDS_FIRST_UM) --pitch-um $(FEEDS_PITCH_UM) --instance $(FEEDS_INSTANCE_$*) $(FEEDS_COMPARE_$*) \
	  --files def=$(INTEGRATION_DEF) gds=$(INTEGRATION_GDS) synth=$(INTEGRATION_SYNTH) --out $@

# Both runs go side by side, two cores each.
feeds: $(FEEDS_SIDES:%=$(FEEDS)/$(TOP)_%.toml) scripts/feed_drops.py
	@for side in $(FEEDS_SIDES); do \
	  ( $(SIGNOFF_RUN) $(FEEDS)/$(TOP)_$$side.toml --only ir -j $$(( $(INTEGRATION_THREADS) / 2 )) \
	      --out $(FEEDS)/ir_$$side > $(FEEDS)/ir_$$side.log 2>&1; echo $$? > $(FEEDS)/ir_$$side.status ) & \
	done; wait
	@python3 scripts/feed_drops.py --name "$(INTEGRATION_NAME)" \
	  $(foreach side,$(FEEDS_SIDES),--run $(side)=$(FEEDS)/ir_$(side)) --report $(FEEDS)/feeds.rpt

# The comparison must fail when the straps are taken to start 20 um higher.
feeds-fault:
	@mkdir -p $(FEEDS)/fault
	@if python3 scripts/feed_points.py --def $(INTEGRATION_DEF) --config signoff/$(TOP).toml \
	    --first-um $$(( $(FEEDS_FIRST_UM) + 20 )) --pitch-um $(FEEDS_PITCH_UM) --instance 0 --compare \
	    > $(FEEDS)/fault/compare.log 2>&1; then \
	  echo "FAIL  feeds-fault: feeds 20 um off equal the configuration's"; exit 1; \
	elif grep -q 'differ from' $(FEEDS)/fault/compare.log; then \
	  cat $(FEEDS)/fault/compare.log; echo "PASS  feeds-fault: feeds 20 um off differ"; \
	else \
	  cat $(FEEDS)/fault/compare.log; echo "FAIL  feeds-fault: failed for another reason"; exit 1; \
	fi
