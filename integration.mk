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

INTEGRATION_SDC_func  = $(FUNC_SDC) constraints/scan.sdc constraints/duty_cycle.sdc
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

$(COUPLING)/%.txt: flow/report_coupling.tcl flow/path_classes.tcl $(INTEGRATION_SDC_func) $(SHIFT_SDC) FORCE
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

# ----------------------------------------------------------------------------
# Seam of the stacked pair
# ----------------------------------------------------------------------------

# The pair is the macro twice, the upper instance directly above the lower
# as the chip abuts them, clipped to a band about the shared edge over the
# full width. The kit's deck runs on the clip with its full rule set, flat,
# without density and antenna rules, which need the whole chip. Markers
# within 1 um of the band's cut edges come from the cut and are counted
# apart.
SEAM         := $(INTEGRATION)/seam
SEAM_BAND_UM ?= 20
SEAM_DRC_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
SEAM_DRC_TIMEOUT_S ?= 1800
SEAM_SCRIPT   = $(PYTHON_EXE) scripts/seam.py

# Height of the seam, the lower instance's die height in um
seam_height = $$(awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } /^DIEAREA/ { print ($$8 - $$4) / units; exit }' $(INTEGRATION_DEF))

# Clip and DRC of a pair: folder, shift of the upper instance in um
define seam_drc
	@mkdir -p $(1)
	@$(call integration_inputs,$(INTEGRATION_GDS) $(INTEGRATION_DEF))
	@$(SEAM_SCRIPT) clip --gds $(INTEGRATION_GDS) --top $(TOP) --band-um $(SEAM_BAND_UM) --shift $(2) --out $(1)/seam.gds
	@rm -rf $(1)/drc
	@cd $(1) && timeout $(SEAM_DRC_TIMEOUT_S) $(PYTHON_EXE) $(SEAM_DRC_DIR)/run_drc.py --path=seam.gds --topcell=seam \
	  --run_dir=drc --mp=$(INTEGRATION_THREADS) --no_density --run_mode=flat > drc.log 2>&1; \
	  status=$$?; if [ $$status -gt 1 ] || ! grep -q 'Number of DRC errors' drc.log || [ ! -s drc/seam_seam_full.lyrdb ]; then \
	    tail -n 5 drc.log; echo "FAIL  $@: the deck did not finish (exit $$status)"; exit 1; fi
endef

seam: scripts/seam.py
	$(call seam_drc,$(SEAM),0 0)
	@status=0; \
	$(SEAM_SCRIPT) markers --report $(SEAM)/drc/seam_seam_full.lyrdb --seam-um $(seam_height) --band-um $(SEAM_BAND_UM) \
	  | tee $(SEAM)/drc.rpt || status=1; \
	$(SEAM_SCRIPT) connect --gds $(INTEGRATION_GDS) --top $(TOP) --band-um $(SEAM_BAND_UM) \
	  | tee $(SEAM)/connect.rpt || status=1; \
	exit $$status

# Each planted fault must fail: a 0.1 um gap between the instances in the
# deck (Metal4 and TopMetal1 spacing) and as opens, the upper instance moved
# east by one pin pitch as pins that meet the wrong partner, and a Metal4
# bar across two pairs as a short.
SEAM_PITCH_UM ?= 23.52

seam-fault: scripts/seam.py
	$(call seam_drc,$(SEAM)/fault_gap,0 0.1)
	@status=0; \
	if $(SEAM_SCRIPT) markers --report $(SEAM)/fault_gap/drc/seam_seam_full.lyrdb --seam-um $(seam_height) \
	    --band-um $(SEAM_BAND_UM) --expect M4.b TM1.b > $(SEAM)/fault_gap/drc.rpt; then \
	  grep -v cut-edge $(SEAM)/fault_gap/drc.rpt; else cat $(SEAM)/fault_gap/drc.rpt; status=1; fi; \
	for fault in "gap:--shift 0 0.1:open to" "pitch:--shift $(SEAM_PITCH_UM) 0:meets [a-z]" "bridge:--bridge:net also holds"; do \
	  name=$${fault%%:*}; rest=$${fault#*:}; options=$${rest%%:*}; expected=$${rest#*:}; \
	  log=$(SEAM)/fault_$$name.connect.rpt; \
	  if $(SEAM_SCRIPT) connect --gds $(INTEGRATION_GDS) --top $(TOP) --band-um $(SEAM_BAND_UM) $$options > $$log 2>&1; then \
	    echo "FAIL  seam-fault $$name: the connectivity check passed"; status=1; \
	  elif grep -q "$$expected" $$log && grep -q '^FAIL  seam: [0-9]* connectivity misses' $$log; then \
	    grep -m 2 '^SEAM miss' $$log; grep '^FAIL' $$log; echo "PASS  seam-fault $$name: the connectivity check fails"; \
	  else \
	    tail -n 5 $$log; echo "FAIL  seam-fault $$name: failed for another reason"; status=1; \
	  fi; \
	done; exit $$status
