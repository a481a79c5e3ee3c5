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
SHIFT_SDC    ?= constraints/shift.sdc constraints/interfaces.sdc constraints/paths.sdc constraints/scan.sdc \
                constraints/scan_enable.sdc
EXTRACT_RUN  ?= openroad -no_splash -exit

INTEGRATION         := build/integration
INTEGRATION_THREADS := 4
INTEGRATION_TIMEOUT_S ?= 3600

# ----------------------------------------------------------------------------
# Layout under analysis
# ----------------------------------------------------------------------------

# The final database and the files beside it under one stem. Another build
# is analysed by pointing INTEGRATION_FLOW at its flow folder, and
# INTEGRATION_COMMIT names the commit that it was built from.
INTEGRATION_FLOW    ?= $(BUILD)
INTEGRATION_COMMIT  ?= $(shell git rev-parse --short HEAD)
INTEGRATION_STEM     = $(INTEGRATION_FLOW)/7_eco
INTEGRATION_DB       = $(INTEGRATION_STEM).odb
INTEGRATION_DEF      = $(INTEGRATION_STEM).def
INTEGRATION_GDS      = $(INTEGRATION_STEM).gds
INTEGRATION_NETLIST  = $(INTEGRATION_STEM).v
INTEGRATION_SYNTH    = $(INTEGRATION_FLOW)/1_synth.v

# The analyses read what the flow left and build nothing, so a missing file
# stops them.
integration_inputs = for file in $(1); do test -s $$file || { echo "FAIL  $@: no $$file"; exit 1; }; done

# The stamp holds the layout's checksums and is rewritten only when they
# change, so each analysis reruns on a new layout alone. Every report names
# the layout by its commit and the checksum of its DEF.
INTEGRATION_STAMP := $(INTEGRATION)/layout.stamp
INTEGRATION_NAME   = $$(cat $(INTEGRATION)/layout.txt)

$(INTEGRATION_STAMP): FORCE
	@mkdir -p $(@D)
	@$(call integration_inputs,$(INTEGRATION_DEF) $(INTEGRATION_DB) $(INTEGRATION_GDS) $(INTEGRATION_NETLIST) $(INTEGRATION_SYNTH))
	@{ md5sum $(INTEGRATION_DEF) $(INTEGRATION_DB) $(INTEGRATION_GDS) $(INTEGRATION_NETLIST) $(INTEGRATION_SYNTH); \
	  echo 'commit $(INTEGRATION_COMMIT)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@echo "layout $(INTEGRATION_COMMIT), 7_eco.def $$(md5sum < $(INTEGRATION_DEF) | cut -c1-8)" > $(INTEGRATION)/layout.txt
	@echo "INTEGRATION $$(cat $(INTEGRATION)/layout.txt)"

INTEGRATION_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
INTEGRATION_LIBS_typ  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
INTEGRATION_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

INTEGRATION_SDC_func  = $(FUNC_SDC) constraints/scan.sdc constraints/duty_cycle.sdc
INTEGRATION_SDC_shift = $(SHIFT_SDC)

.PHONY: integration integration-faults coupling coupling-fault supply-current supply-current-fault
.PHONY: decap-drc decap-drc-fault seam seam-fault feeds feeds-fault droop droop-fault

# Each analysis runs even when an earlier one fails
integration integration-faults:
	@status=0; \
	for analysis in $(if $(filter %-faults,$@),$(INTEGRATION_ANALYSES:%=%-fault),$(INTEGRATION_ANALYSES)); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$analysis || status=1; \
	done; exit $$status

INTEGRATION_ANALYSES := coupling glitch-screen timed-power decap-drc decap-capacitance seam feeds droop

# ----------------------------------------------------------------------------
# Parasitics as sign-off extracts them
# ----------------------------------------------------------------------------

# OpenROAD's extraction of the DEF with the kit's rules, at nominal values
# for the typical corner and scaled for the slow and fast ones
INTEGRATION_SPEF_DIR  := $(INTEGRATION)/spef
INTEGRATION_SPEF_typ  ?= $(INTEGRATION_SPEF_DIR)/$(TOP)_nominal.spef
INTEGRATION_SPEF_slow ?= $(INTEGRATION_SPEF_DIR)/$(TOP)_slow.spef
INTEGRATION_SPEF_fast ?= $(INTEGRATION_SPEF_DIR)/$(TOP)_fast.spef
INTEGRATION_LEFS      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                         $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

$(INTEGRATION_SPEF_DIR)/$(TOP)_nominal.spef $(INTEGRATION_SPEF_DIR)/$(TOP)_slow.spef \
    $(INTEGRATION_SPEF_DIR)/$(TOP)_fast.spef &: $(INTEGRATION_STAMP) flow/extract.tcl flow/parasitics.tcl
	@mkdir -p $(INTEGRATION_SPEF_DIR)
	@THREADS=$(INTEGRATION_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_LEFS="$(INTEGRATION_LEFS)" \
	  EXTRACT_DEF=$(INTEGRATION_DEF) EXTRACT_CORNERS="slow fast" EXTRACT_STEM=$(INTEGRATION_SPEF_DIR)/$(TOP) \
	  STAGE_OUT=$(INTEGRATION_SPEF_DIR)/$(TOP)_nominal.spef.tmp \
	  timeout $(INTEGRATION_TIMEOUT_S) $(EXTRACT_RUN) -log $(INTEGRATION_SPEF_DIR)/extract.log flow/extract.tcl > /dev/null 2>&1 \
	  || { tail -n 5 $(INTEGRATION_SPEF_DIR)/extract.log; echo "FAIL  extraction of $(INTEGRATION_DEF)"; exit 1; }
	@mv $(INTEGRATION_SPEF_DIR)/$(TOP)_nominal.spef.tmp $(INTEGRATION_SPEF_DIR)/$(TOP)_nominal.spef

# ----------------------------------------------------------------------------
# Coupling
# ----------------------------------------------------------------------------

# Sign-off's extraction keeps every coupling above 0.1 fF as a pair, and
# the timer grounds the pairs at factor 1, as sign-off does. The bound of
# the specification reads setup and recovery again at the slow corner with
# each pair counted twice, a neighbour switching the other way, and hold and
# removal at the fast corner with none, a neighbour switching with the
# victim, in both modes. The factor acts on every net alike, clock nets
# included. The gate fails on any negative endpoint at either factor of a
# corner.
COUPLING        := $(INTEGRATION)/coupling
COUPLING_SETUP  ?= 2
COUPLING_HOLD   ?= 0
COUPLING_WORST  ?= 5
COUPLING_MODES  := func shift
COUPLING_READINGS = $(foreach mode,$(COUPLING_MODES),\
  $(COUPLING)/$(mode)_slow_1.txt $(COUPLING)/$(mode)_slow_$(COUPLING_SETUP).txt \
  $(COUPLING)/$(mode)_fast_1.txt $(COUPLING)/$(mode)_fast_$(COUPLING_HOLD).txt)

# One session: mode, corner, factor, result file, extra constraints. A
# reading of an earlier layout goes first, so that a failed session leaves
# none behind.
define coupling_session
	@mkdir -p $(dir $(4)); rm -f $(4)
	@THREADS=$(INTEGRATION_THREADS) STAGE_IN=$(INTEGRATION_DB) COUPLING_LIBS="$(INTEGRATION_LIBS_$(2))" \
	  COUPLING_SPEF=$(INTEGRATION_SPEF_$(2)) COUPLING_FACTOR=$(3) MODE=$(1) MODE_SDC="$(INTEGRATION_SDC_$(1)) $(5)" \
	  COUPLING_CORNER=$(2) COUPLING_WORST=$(COUPLING_WORST) COUPLING_OUT=$(4).tmp \
	  timeout $(INTEGRATION_TIMEOUT_S) $(INTEGRATION_RUN) -log $(basename $(4)).log flow/report_coupling.tcl > /dev/null \
	  || { tail -n 5 $(basename $(4)).log; echo "FAIL  coupling $(1) $(2) factor $(3): the session failed"; exit 1; }
	@mv $(4).tmp $(4)
endef

$(COUPLING)/%.txt: $(INTEGRATION_STAMP) $(INTEGRATION_SPEF_slow) $(INTEGRATION_SPEF_fast) flow/report_coupling.tcl \
    flow/path_classes.tcl $(INTEGRATION_SDC_func) $(SHIFT_SDC)
	$(call coupling_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)),$@)

# Ground and coupling capacitance of each corner's file, in pF
$(COUPLING)/share.txt: $(INTEGRATION_SPEF_slow) $(INTEGRATION_SPEF_fast)
	@mkdir -p $(@D)
	@for corner in slow fast; do \
	  case $$corner in slow) spef=$(INTEGRATION_SPEF_slow);; fast) spef=$(INTEGRATION_SPEF_fast);; esac; \
	  awk -v corner=$$corner '/^\*C_UNIT/ { unit = $$2 } /^\*CAP/ { inside = 1; next } /^\*(RES|END)/ { inside = 0 } \
	    inside && NF == 3 { ground += $$3 } inside && NF == 4 { coupling += $$4 } \
	    END { printf "%s ground %.1f coupling %.1f pF\n", corner, ground * unit, coupling * unit }' $$spef; \
	done > $@

COUPLING_TABLE = python3 scripts/coupling_table.py --readings $(1) --share $(2) --modes $(COUPLING_MODES) \
	--setup-factor $(COUPLING_SETUP) --hold-factor $(COUPLING_HOLD) --name "$(INTEGRATION_NAME)" --report $(3)

.PHONY: coupling-readings

coupling-readings: $(COUPLING_READINGS) $(COUPLING)/share.txt

# The sessions run on even when one fails. The gate then reads whatever
# they left, and a missing reading fails it.
coupling: scripts/coupling_table.py
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k coupling-readings || status=1; \
	$(call COUPLING_TABLE,$(COUPLING_READINGS),$(COUPLING)/share.txt,$(COUPLING)/coupling.rpt) || status=1; \
	exit $$status

# Planted faults, each on the readings of the last run. Parasitics whose
# pairs were grounded at extraction read alike at every factor. A scaled
# reading equal to the grounded one means the factor never reached the
# timer. A hold reading taken with the hold uncertainty raised by the
# worst hold slack and 0.1 ns puts real endpoints 0.1 ns below zero. A
# reading cut off while it was written, one with a line that can't be
# read, and sessions killed by a 1 s time-out leave the gate without its
# readings. The gate must refuse each.
COUPLING_FAULT := $(COUPLING)/fault
COUPLING_HOLD_UNCERTAINTY := 0.05
COUPLING_FAULT_HOLD := $(COUPLING_FAULT)/func_fast_$(COUPLING_HOLD).txt
coupling_fault_readings = $(subst $(COUPLING)/$(1),$(COUPLING_FAULT)/$(1),$(COUPLING_READINGS))

coupling-fault: $(COUPLING_READINGS) $(COUPLING)/share.txt scripts/coupling_table.py
	@mkdir -p $(COUPLING_FAULT)
	@for corner in slow fast; do \
	  case $$corner in slow) spef=$(INTEGRATION_SPEF_slow);; fast) spef=$(INTEGRATION_SPEF_fast);; esac; \
	  awk -v corner=$$corner '/^\*C_UNIT/ { unit = $$2 } /^\*CAP/ { inside = 1; next } /^\*(RES|END)/ { inside = 0 } \
	    inside && (NF == 3 || NF == 4) { ground += $$NF } \
	    END { printf "%s ground %.1f coupling %.1f pF\n", corner, ground * unit, 0 }' $$spef; \
	done > $(COUPLING_FAULT)/grounded_share.txt
	@sed 's/^COUPLING \(.*\) factor .*/COUPLING \1 factor $(COUPLING_SETUP).00/' $(COUPLING)/func_slow_1.txt \
	  > $(COUPLING_FAULT)/func_slow_$(COUPLING_SETUP).txt
	@hold=$$(awk '$$1 == "SLACK" && $$2 == "hold" && $$3 == "all" { print $$4 }' $(COUPLING)/func_fast_$(COUPLING_HOLD).txt); \
	test -n "$$hold" || { echo "FAIL  coupling-fault: no hold slack in $(COUPLING)/func_fast_$(COUPLING_HOLD).txt"; exit 1; }; \
	awk -v slack=$$hold 'BEGIN { printf "set_clock_uncertainty -hold %.3f [all_clocks]\n", $(COUPLING_HOLD_UNCERTAINTY) + slack + 0.1 }' \
	  > $(COUPLING_FAULT)/hold_uncertainty.sdc
	$(call coupling_session,func,fast,$(COUPLING_HOLD),$(COUPLING_FAULT_HOLD),$(COUPLING_FAULT)/hold_uncertainty.sdc)
	@head -n -1 $(COUPLING)/shift_slow_$(COUPLING_SETUP).txt > $(COUPLING_FAULT)/shift_slow_$(COUPLING_SETUP).txt
	@sed '0,/^NEGATIVE/s/^NEGATIVE \([a-z]*\) .*/NEGATIVE \1 all unknown/' $(COUPLING)/shift_fast_$(COUPLING_HOLD).txt \
	  > $(COUPLING_FAULT)/shift_fast_$(COUPLING_HOLD).txt
	@status=0; \
	for fault in "grounded:$(COUPLING_READINGS):$(COUPLING_FAULT)/grounded_share.txt:hold no coupling capacitance" \
	    "unscaled:$(call coupling_fault_readings,func_slow_$(COUPLING_SETUP).txt):$(COUPLING)/share.txt:so the coupling was not scaled" \
	    "negative:$(call coupling_fault_readings,func_fast_$(COUPLING_HOLD).txt):$(COUPLING)/share.txt:^COUPLING fail coupling/hold/func x$(COUPLING_HOLD): " \
	    "truncated:$(call coupling_fault_readings,shift_slow_$(COUPLING_SETUP).txt):$(COUPLING)/share.txt:no end line" \
	    "garbled:$(call coupling_fault_readings,shift_fast_$(COUPLING_HOLD).txt):$(COUPLING)/share.txt:unreadable line"; do \
	  name=$${fault%%:*}; rest=$${fault#*:}; readings=$${rest%%:*}; rest=$${rest#*:}; share=$${rest%%:*}; expected=$${rest#*:}; \
	  log=$(COUPLING_FAULT)/$$name.log; \
	  if $(call COUPLING_TABLE,$$readings,$$share,$(COUPLING_FAULT)/$$name.rpt) > $$log 2>&1; then \
	    echo "FAIL  coupling-fault $$name: the gate passed"; status=1; \
	  elif grep -q "$$expected" $$log; then \
	    grep -h -m 1 "$$expected" $$log | cut -c1-160; echo "PASS  coupling-fault $$name: the gate refuses"; \
	  else \
	    cat $$log; echo "FAIL  coupling-fault $$name: failed for another reason"; status=1; \
	  fi; \
	done; \
	log=$(COUPLING_FAULT)/timeout.log; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) coupling COUPLING=$(COUPLING_FAULT)/timeout \
	    INTEGRATION_TIMEOUT_S=1 > $$log 2>&1; then \
	  echo "FAIL  coupling-fault timeout: the gate passed"; status=1; \
	elif grep -q '^FAIL  coupling .*: the session failed' $$log && grep -q '^FAIL  coupling: no reading' $$log; then \
	  grep -h -m 1 '^FAIL  coupling: no reading' $$log | cut -c1-160; echo "PASS  coupling-fault timeout: the gate refuses"; \
	else \
	  cat $$log; echo "FAIL  coupling-fault timeout: failed for another reason"; status=1; \
	fi; exit $$status

# ----------------------------------------------------------------------------
# Glitch screen
# ----------------------------------------------------------------------------

# Nets where a glitch is a failure: the clock network of clk and pclk, the
# reset trees from the synchronizers' last stages and every net that
# reaches an asynchronous pin through buffers and inverters, and the trees
# of scan_en and test_mode. A quiet victim whose neighbours all switch
# together sees about Vdd times its coupling share before its driver
# restores it. The share counts the slow corner's wire capacitance and the
# load pins, and its limit is the specification's. The same share with a
# switching chip plane over the net must stay under each receiver's swept
# threshold less the margin.
GLITCH            := $(INTEGRATION)/glitch
GLITCH_LIMIT_PCT  ?= 30
GLITCH_MARGIN_PCT ?= 6
GLITCH_RESET_SYNC := u_clk_reset u_pclk_reset u_clk_reset_seen u_pclk_reset_seen
GLITCH_PORTS      := scan_en test_mode
GLITCH_SCREEN      = python3 scripts/glitch_screen.py
GLITCH_THRESHOLDS := $(GLITCH)/sweep/thresholds.txt

.PHONY: glitch-sweep glitch-screen glitch-screen-fault

$(GLITCH)/victims.txt: $(INTEGRATION_STAMP) flow/report_glitch.tcl flow/glitch_nets.tcl $(INTEGRATION_SDC_func)
	@mkdir -p $(@D); rm -f $@
	@THREADS=$(INTEGRATION_THREADS) STAGE_IN=$(INTEGRATION_DB) GLITCH_LIBS="$(INTEGRATION_LIBS_slow)" \
	  MODE_SDC="$(INTEGRATION_SDC_func)" GLITCH_RESET_SYNC="$(GLITCH_RESET_SYNC)" GLITCH_PORTS="$(GLITCH_PORTS)" \
	  GLITCH_OUT=$@.tmp timeout $(INTEGRATION_TIMEOUT_S) $(INTEGRATION_RUN) -log $(GLITCH)/victims.log \
	  flow/report_glitch.tcl > /dev/null \
	  || { tail -n 5 $(GLITCH)/victims.log; echo "FAIL  glitch-screen: the session failed"; exit 1; }
	@mv $@.tmp $@

# The receiving cell types, rewritten only when they change, so a new
# layout with the same types keeps its sweep
$(GLITCH)/receivers.txt: $(GLITCH)/victims.txt
	@awk '$$1 == "VICTIM" { count = split($$6, receivers, ","); for (i = 1; i <= count; i++) print receivers[i] }' $< \
	  | sort -u > $@.new
	@test -s $@.new || { echo "FAIL  glitch-sweep: no receiver in $<"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Receiver sweep
# ----------------------------------------------------------------------------

# Every receiving cell type and pin from the kit's transistor netlists, and
# the SRAM's clock pin through the control block of its CDL, at the three
# operating points of the Liberty models
GLITCH_KIT    := $(PDK_ROOT)/ihp-sg13g2
GLITCH_SWEEP_JOBS ?= $(INTEGRATION_THREADS)
GLITCH_SRAMS  := RM_IHPSG13_1P_256x64_c2_bm_bist
GLITCH_SWEEP   = python3 scripts/glitch_sweep.py --kit $(GLITCH_KIT) \
                 --netlist $(GLITCH_KIT)/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice \
                 --sram-cdl $(GLITCH_SRAMS:%=$(GLITCH_KIT)/libs.ref/sg13g2_sram/cdl/%.cdl) --jobs $(GLITCH_SWEEP_JOBS)

$(GLITCH_THRESHOLDS): $(GLITCH)/receivers.txt scripts/glitch_sweep.py
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(GLITCH_SWEEP) --receivers $< --name "$(INTEGRATION_NAME)" --out $(@D) > $(@D)/sweep.log 2>&1; \
	  status=$$?; grep -v '^CASE' $(@D)/sweep.log; \
	  if [ $$status -ne 0 ]; then rm -f $@; echo "FAIL  glitch-sweep"; exit 1; fi

glitch-sweep: $(GLITCH_THRESHOLDS)
	@grep '^RECEIVER' $<

glitch-screen: $(GLITCH)/victims.txt $(INTEGRATION_SPEF_slow) $(GLITCH_THRESHOLDS) scripts/glitch_screen.py
	@$(GLITCH_SCREEN) screen --victims $< --spef $(INTEGRATION_SPEF_slow) --limit-pct $(GLITCH_LIMIT_PCT) \
	  --thresholds $(GLITCH_THRESHOLDS) --margin-pct $(GLITCH_MARGIN_PCT) \
	  --name "$(INTEGRATION_NAME)" --report $(GLITCH)/glitch.rpt

# Four planted faults. The passing clock net that its coupling alone would
# carry furthest over the limit loses its ground capacitance in a copy of
# the slow corner's file, and the screen must list that net. The limit is
# set 1% above what the weakest receiver allows, and then the weakest
# receiver's threshold is left out, and the screen must refuse both. A
# receiver with no case must stop the sweep before it simulates.
GLITCH_FAULT = $(GLITCH)/fault

glitch-screen-fault: $(GLITCH)/victims.txt $(INTEGRATION_SPEF_slow) $(GLITCH_THRESHOLDS) scripts/glitch_screen.py
	@rm -rf $(GLITCH_FAULT) && mkdir -p $(GLITCH_FAULT)
	@$(GLITCH_SCREEN) fault --victims $< --spef $(INTEGRATION_SPEF_slow) --limit-pct $(GLITCH_LIMIT_PCT) \
	  --out $(GLITCH_FAULT)/slow.spef > $(GLITCH_FAULT)/plant.log 2>&1 \
	  || { cat $(GLITCH_FAULT)/plant.log; echo "FAIL  glitch-screen-fault: the fault was not planted"; exit 1; }
	@cat $(GLITCH_FAULT)/plant.log
	@net=$$(awk '$$1 == "GLITCH" && $$2 == "fault" { sub(/:$$/, "", $$3); print $$3 }' $(GLITCH_FAULT)/plant.log); \
	log=$(GLITCH_FAULT)/screen.log; \
	$(GLITCH_SCREEN) screen --victims $< --spef $(GLITCH_FAULT)/slow.spef --limit-pct $(GLITCH_LIMIT_PCT) \
	  --name fault --report $(GLITCH_FAULT)/glitch.rpt > $$log 2>&1; status=$$?; \
	rm -f $(GLITCH_FAULT)/slow.spef; \
	if [ $$status -eq 0 ]; then \
	  echo "FAIL  glitch-screen-fault: the screen passed"; exit 1; \
	elif [ -n "$$net" ] && grep -q '^FAIL  glitch-screen: ' $$log && grep -qF "GLITCH over $$net (clock) " $(GLITCH_FAULT)/glitch.rpt; then \
	  grep -hF "GLITCH over $$net (clock) " $(GLITCH_FAULT)/glitch.rpt; echo "PASS  glitch-screen-fault: $$net is listed over the limit"; \
	else \
	  tail -n 5 $$log; echo "FAIL  glitch-screen-fault: failed for another reason"; exit 1; \
	fi
	@$(GLITCH_SCREEN) screen --victims $< --spef $(INTEGRATION_SPEF_slow) --limit-pct $(GLITCH_LIMIT_PCT) \
	  --thresholds $(GLITCH_THRESHOLDS) --margin-pct $(GLITCH_MARGIN_PCT) --name limit \
	  --report $(GLITCH_FAULT)/limit_good.rpt > $(GLITCH_FAULT)/limit_good.log 2>&1 \
	  || { tail -n 3 $(GLITCH_FAULT)/limit_good.log; echo "FAIL  glitch-screen-fault: the screen fails without a fault"; exit 1; }
	@weakest=$$(awk '$$1 == "GLITCH" && $$2 == "receivers" { print $$9 }' $(GLITCH_FAULT)/limit_good.rpt); \
	allowed=$$(awk '$$1 == "GLITCH" && $$2 == "receivers" { sub(/%$$/, "", $$11); print $$11 }' $(GLITCH_FAULT)/limit_good.rpt); \
	test -n "$$weakest" -a -n "$$allowed" || { echo "FAIL  glitch-screen-fault: no weakest receiver reported"; exit 1; }; \
	limit=$$(awk -v allowed=$$allowed 'BEGIN { print allowed + 1 }'); \
	$(GLITCH_SCREEN) screen --victims $< --spef $(INTEGRATION_SPEF_slow) --limit-pct $$limit \
	  --thresholds $(GLITCH_THRESHOLDS) --margin-pct $(GLITCH_MARGIN_PCT) --name limit \
	  --report $(GLITCH_FAULT)/limit.rpt > $(GLITCH_FAULT)/limit.log 2>&1 \
	  && { echo "FAIL  glitch-screen-fault: a limit of $$limit% passed"; exit 1; }; \
	grep -q "^FAIL  glitch-screen: the limit $$limit% is above" $(GLITCH_FAULT)/limit.log \
	  && grep -q "^GLITCH problem the limit $$limit% is above the .* that $$weakest allows" $(GLITCH_FAULT)/limit.rpt \
	  || { tail -n 3 $(GLITCH_FAULT)/limit.log; echo "FAIL  glitch-screen-fault: a limit of $$limit% failed for another reason"; exit 1; }; \
	echo "PASS  glitch-screen-fault: a limit of $$limit% is above what $$weakest allows"; \
	grep -v "^RECEIVER $$weakest " $(GLITCH_THRESHOLDS) > $(GLITCH_FAULT)/thresholds.txt; \
	$(GLITCH_SCREEN) screen --victims $< --spef $(INTEGRATION_SPEF_slow) --limit-pct $(GLITCH_LIMIT_PCT) \
	  --thresholds $(GLITCH_FAULT)/thresholds.txt --margin-pct $(GLITCH_MARGIN_PCT) --name missing \
	  --report $(GLITCH_FAULT)/missing.rpt > $(GLITCH_FAULT)/missing.log 2>&1 \
	  && { echo "FAIL  glitch-screen-fault: the screen passed without $$weakest's threshold"; exit 1; }; \
	grep -q "^FAIL  glitch-screen: no swept threshold for $$weakest" $(GLITCH_FAULT)/missing.log \
	  || { tail -n 3 $(GLITCH_FAULT)/missing.log; echo "FAIL  glitch-screen-fault: without $$weakest's threshold it failed for another reason"; exit 1; }; \
	echo "PASS  glitch-screen-fault: the screen refuses $$weakest without its threshold"
	@{ cat $(GLITCH)/receivers.txt; echo sg13g2_nand2_1/B; } > $(GLITCH_FAULT)/receivers.txt
	@$(GLITCH_SWEEP) --receivers $(GLITCH_FAULT)/receivers.txt --name fault --out $(GLITCH_FAULT)/sweep \
	  > $(GLITCH_FAULT)/sweep.log 2>&1 && { echo "FAIL  glitch-screen-fault: the sweep passed an unknown receiver"; exit 1; }; \
	grep -q '^FAIL  glitch-sweep: no case for sg13g2_nand2_1/B$$' $(GLITCH_FAULT)/sweep.log \
	  || { tail -n 3 $(GLITCH_FAULT)/sweep.log; echo "FAIL  glitch-screen-fault: the sweep failed for another reason"; exit 1; }; \
	echo "PASS  glitch-screen-fault: the sweep stops at sg13g2_nand2_1/B, which has no case"

# ----------------------------------------------------------------------------
# Supply current
# ----------------------------------------------------------------------------

# The workload and its sustained stretch are those that sign-off's power
# check takes from its configuration. The routed netlist runs the workload
# three times: once for the stretch's bounds, then twice side by side, with
# the activity from the stretch's start and from its end to the run's end,
# whose difference is the stretch. The first of the two also dumps the
# cycles about the stretch's middle. The cells of the window and the SRAMs
# are read cycle by cycle at each corner, and the stretch as a whole. The
# runs count no glitches, so the chip's currents come from the timed
# workload below, which takes the stretch's bounds and its zero-delay
# activity from here.
CURRENT             := $(INTEGRATION)/current
CURRENT_CONFIG      := signoff/$(TOP).toml
CURRENT_CORNERS     := typ fast
CURRENT_CYCLES      ?= 320
CURRENT_PEAK_CYCLES ?= 16
CURRENT_SCOPE       := itabirite_rdc_tb/dut
CURRENT_THREADS     := 2
CURRENT_TIMEOUT_S   ?= 7200
CURRENT_PERIOD_NS    = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
CURRENT_SCRIPT      := python3 scripts/supply_current.py

current_workload = workload=$$($(CURRENT_SCRIPT) workload --config $(CURRENT_CONFIG)) || { echo "$$workload"; exit 1; }

# A run passes on the bench's verdict and the simulator's exit code.
# Arguments: log, plusargs and options
define current_run
	timeout $(CURRENT_TIMEOUT_S) $(call CURRENT_SIM,$(INTEGRATION_NETLIST),$(2)) > $(1) 2>&1 && grep -qx 'BENCH PASS' $(1)
endef

$(CURRENT)/figures.log: $(INTEGRATION_STAMP) tb/itabirite_rdc_tb.sv tb/activity_window.sv $(CURRENT_CONFIG) design.json
	@mkdir -p $(@D)
	@$(current_workload); \
	$(call current_run,$@.tmp,$$workload) || { tail -n 5 $@.tmp; echo "FAIL  supply-current: the workload failed"; exit 1; }
	@mv $@.tmp $@
	@grep '^FIGURE sustained' $@

$(CURRENT)/from.saif $(CURRENT)/until.saif $(CURRENT)/window.vcd &: $(CURRENT)/figures.log scripts/supply_current.py
	@$(current_workload); \
	window=$$($(CURRENT_SCRIPT) window --config $(CURRENT_CONFIG) --log $< --period-ns $(CURRENT_PERIOD_NS) \
	  --cycles $(CURRENT_CYCLES)) || { echo "$$window"; exit 1; }; \
	set -- $$window; \
	echo "supply-current stretch $$1 to $$2 ns, dump $$7 to $$8 ns"; \
	( $(call current_run,$(CURRENT)/from.log,$$workload $(call CURRENT_ACTIVITY,$(CURRENT)/from.saif,$$5) \
	    +dump=$(CURRENT)/window.vcd +dump_from_ns=$$7 +dump_to_ns=$$8); echo $$? > $(CURRENT)/from.status ) & \
	( $(call current_run,$(CURRENT)/until.log,$$workload $(call CURRENT_ACTIVITY,$(CURRENT)/until.saif,$$6)); \
	  echo $$? > $(CURRENT)/until.status ) & \
	wait; \
	for run in from until; do \
	  if [ "$$(cat $(CURRENT)/$$run.status)" != 0 ]; then \
	    tail -n 5 $(CURRENT)/$$run.log; echo "FAIL  supply-current: the $$run run failed"; exit 1; \
	  fi; \
	  grep '^FIGURE' $< > $(CURRENT)/figures.txt; grep '^FIGURE' $(CURRENT)/$$run.log > $(CURRENT)/$$run.figures; \
	  if ! cmp -s $(CURRENT)/figures.txt $(CURRENT)/$$run.figures; then \
	    echo "FAIL  supply-current: the $$run run printed other figures than the first"; exit 1; \
	  fi; \
	done

$(CURRENT)/sustained.saif: $(CURRENT)/from.saif $(CURRENT)/until.saif scripts/saif_pins.py
	@python3 scripts/saif_pins.py --netlist $(INTEGRATION_NETLIST) --from-saif $(CURRENT)/from.saif \
	  --until-saif $(CURRENT)/until.saif --scope $(CURRENT_SCOPE) --out $@.tmp
	@mv $@.tmp $@

$(CURRENT)/cycles.txt: $(CURRENT)/window.vcd scripts/vcd_windows.py
	@window=$$($(CURRENT_SCRIPT) window --config $(CURRENT_CONFIG) --log $(CURRENT)/figures.log \
	  --period-ns $(CURRENT_PERIOD_NS) --cycles $(CURRENT_CYCLES)) || { echo "$$window"; exit 1; }; \
	set -- $$window; \
	python3 scripts/vcd_windows.py --vcd $< --from-ns $$3 --window-ns $(CURRENT_PERIOD_NS) --count $(CURRENT_CYCLES) \
	  --out $(CURRENT)/cycles > $@.tmp || { cat $@.tmp; exit 1; }; \
	echo "FROM $$3" >> $@.tmp
	@mv $@.tmp $@
	@grep '^WINDOWS' $@

# The power sessions are OpenSTA's, on the library copy of the views'
# power, so the currents and the views come from one engine and library.
# OpenSTA reads activity by pin alone, so the stretch's file is read with
# its names as that reader takes them, and each window of the dump becomes
# a file of pin activity.
CURRENT_POWER_RUN       ?= openroad -no_splash -threads $(CURRENT_SESSION_THREADS) -exit
CURRENT_SESSION_THREADS := 1
CURRENT_LIBS_typ        := $(POWER_LIBS_typ_1p20V_25C)
CURRENT_LIBS_fast       := $(POWER_LIBS_fast_1p32V_m40C)

$(CURRENT)/sustained_sta.saif: $(CURRENT)/sustained.saif scripts/supply_current.py
	@$(CURRENT_SCRIPT) names --saif $< --out $@.tmp
	@mv $@.tmp $@

$(CURRENT)/windows.txt: $(CURRENT)/cycles.txt scripts/supply_current.py scripts/saif_pins.py
	@$(CURRENT_SCRIPT) windows --netlist $(INTEGRATION_NETLIST) --cycles $(CURRENT)/cycles --scope $(CURRENT_SCOPE) \
	  --jobs $(INTEGRATION_THREADS) \
	  --out $(CURRENT)/windows > $@.tmp || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@

# One session: corner, activity of the stretch, folder of windows, result,
# first window and number of windows
define current_session
	THREADS=$(CURRENT_SESSION_THREADS) CURRENT_LIBS="$(CURRENT_LIBS_$(1))" CURRENT_LEFS="$(INTEGRATION_LEFS)" \
	  CURRENT_DEF=$(INTEGRATION_DEF) CURRENT_SPEF=$(INTEGRATION_SPEF_$(1)) MODE_SDC="$(INTEGRATION_SDC_func)" \
	  CURRENT_CORNER=$(1) CURRENT_SCOPE=$(CURRENT_SCOPE) CURRENT_SAIF=$(2) CURRENT_WINDOWS=$(3) CURRENT_OUT=$(4).tmp \
	  CURRENT_FIRST=$(5) CURRENT_COUNT=$(6) \
	  timeout $(CURRENT_TIMEOUT_S) $(CURRENT_POWER_RUN) -log $(basename $(4)).log flow/report_current.tcl > /dev/null 2>&1 \
	  && mv $(4).tmp $(4)
endef

# A window takes the timer about 15 s, so each corner's windows are shared
# between two sessions, whose results join in order.
CURRENT_POWER := $(CURRENT_CORNERS:%=$(CURRENT)/power_%.txt)
CURRENT_PARTS := 0 1
CURRENT_SHARE  = $(shell echo $$(( ($(CURRENT_CYCLES) + 1) / 2 )))

$(CURRENT_POWER) &: $(CURRENT)/sustained_sta.saif $(CURRENT)/windows.txt $(INTEGRATION_SPEF_typ) $(INTEGRATION_SPEF_fast) \
    $(POWER_LIB_SUMS) flow/report_current.tcl $(FUNC_SDC)
	@$(foreach corner,$(CURRENT_CORNERS),$(foreach part,$(CURRENT_PARTS),\
	  ( $(call current_session,$(corner),$(CURRENT)/sustained_sta.saif,$(CURRENT)/windows,$(CURRENT)/power_$(corner)_$(part).txt,$$(( $(part) * $(CURRENT_SHARE) )),$(CURRENT_SHARE)); \
	    echo $$? > $(CURRENT)/power_$(corner)_$(part).status ) &)) \
	wait; \
	for corner in $(CURRENT_CORNERS); do \
	  for part in $(CURRENT_PARTS); do \
	    if [ "$$(cat $(CURRENT)/power_$${corner}_$$part.status)" != 0 ]; then \
	      tail -n 5 $(CURRENT)/power_$${corner}_$$part.log; echo "FAIL  supply-current: the $$corner session $$part failed"; exit 1; \
	    fi; \
	  done; \
	  cat $(CURRENT_PARTS:%=$(CURRENT)/power_$${corner}_%.txt) > $(CURRENT)/power_$$corner.txt; \
	done

CURRENT_TABLE = $(CURRENT_SCRIPT) table --config $(CURRENT_CONFIG) --log $(CURRENT)/figures.log \
	--power $(foreach corner,$(1),$(corner)=$(2)/power_$(corner).txt) \
	--library $(foreach corner,$(1),$(corner)=$(firstword $(CURRENT_LIBS_$(corner)))) \
	--cycles $(3) --cycle-ns $(CURRENT_PERIOD_NS) --peak-cycles $(4) \
	--window-from-ns $$(awk '/^FROM/ { print $$2 }' $(CURRENT)/cycles.txt) --name "$(INTEGRATION_NAME)" --report $(5)

supply-current: $(CURRENT_POWER) scripts/supply_current.py
	@$(call CURRENT_TABLE,$(CURRENT_CORNERS),$(CURRENT),$(CURRENT_CYCLES),$(CURRENT_PEAK_CYCLES),$(CURRENT)/current.rpt)

# The planted fault is the simulator's own activity file, which names the
# design's nets but none of its pins, read for the stretch and as two
# windows at the typical corner. The table must refuse it.
CURRENT_FAULT := $(CURRENT)/fault

supply-current-fault: $(CURRENT)/cycles.txt $(CURRENT)/from.saif $(INTEGRATION_SPEF_typ) $(POWER_LIB_SUMS)
	@rm -rf $(CURRENT_FAULT) && mkdir -p $(CURRENT_FAULT)/windows
	@$(CURRENT_SCRIPT) names --saif $(CURRENT)/from.saif --out $(CURRENT_FAULT)/from.saif
	@for index in 0000 0001; do gzip -c $(CURRENT_FAULT)/from.saif > $(CURRENT_FAULT)/windows/window_$$index.saif.gz; done
	@$(call current_session,typ,$(CURRENT_FAULT)/from.saif,$(CURRENT_FAULT)/windows,$(CURRENT_FAULT)/power_typ.txt,0,2) \
	  || { tail -n 5 $(CURRENT_FAULT)/power_typ.log; echo "FAIL  supply-current-fault: the session failed"; exit 1; }
	@if $(call CURRENT_TABLE,typ,$(CURRENT_FAULT),2,1,$(CURRENT_FAULT)/current.rpt) > $(CURRENT_FAULT)/table.log 2>&1; then \
	  echo "FAIL  supply-current-fault: activity of the nets alone passed"; exit 1; \
	elif grep -q 'sustained stretch: activity on only' $(CURRENT_FAULT)/table.log; then \
	  grep '^FAIL' $(CURRENT_FAULT)/table.log; echo "PASS  supply-current-fault: activity of the nets alone fails"; \
	else \
	  cat $(CURRENT_FAULT)/table.log; echo "FAIL  supply-current-fault: failed for another reason"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Timed workload
# ----------------------------------------------------------------------------

# The routed netlist runs the sign-off workload from reset with each
# corner's delays, written from the flow's extraction of that corner, so
# the glitches that the delays bring are counted. The simulator's activity
# of a stretch is read by OpenSTA on the library copy of the views' power,
# and the chip budgets from that figure. The simulator writes activity
# about 18 times slower than it simulates, from reset on whatever the start
# of the file, so the stretch is 1,280 cycles from the start of the
# sustained stretch. A second run of each corner writes the first half
# alone, the second half is the difference, and the power of the halves
# must agree within the settle limit. The run of the whole stretch also
# dumps the first cycles of its second half, which the per-cycle current
# and the droop read. The zero-delay workload is read over the same
# stretch and over the whole sustained stretch, and the latter must meet
# sign-off's figure.
TIMED             := $(INTEGRATION)/timed
TIMED_CORNERS     := slow typ fast
TIMED_CYCLES      ?= 1280
TIMED_DUMP_CYCLES ?= 160
TIMED_PEAK_CYCLES ?= 16
TIMED_SETTLE_PCT  ?= 2
TIMED_JOBS        := $(INTEGRATION_THREADS)
TIMED_TIMEOUT_S   ?= 3600
TIMED_SCRIPT      := python3 scripts/timed_power.py

TIMED_SPEF_slow := $(INTEGRATION_STEM)_slow.spef
TIMED_SPEF_typ  := $(INTEGRATION_STEM).spef
TIMED_SPEF_fast := $(INTEGRATION_STEM)_fast.spef
TIMED_VIEW_slow := slow_1p08V_125C
TIMED_VIEW_typ  := typ_1p20V_25C
TIMED_VIEW_fast := fast_1p32V_m40C

.PHONY: timed-power timed-power-fault timed-runs timed-pulses

$(TIMED)/%.sdf: $(INTEGRATION_STAMP) flow/timed_sdf.tcl $(INTEGRATION_SDC_func)
	@mkdir -p $(@D)
	@$(call integration_inputs,$(TIMED_SPEF_$*))
	@THREADS=$(INTEGRATION_THREADS) TIMED_LIBS="$(INTEGRATION_LIBS_$*)" TIMED_NETLIST=$(INTEGRATION_NETLIST) \
	  TIMED_TOP=$(TOP) TIMED_SPEF=$(TIMED_SPEF_$*) TIMED_SDC="$(INTEGRATION_SDC_func)" TIMED_SDF=$@.tmp \
	  TIMED_SDF_OPTIONS="$(TIMED_SDF_OPTIONS)" \
	  timeout $(INTEGRATION_TIMEOUT_S) $(INTEGRATION_RUN) -log $(TIMED)/$*_sdf.log flow/timed_sdf.tcl > /dev/null 2>&1 \
	  || { tail -n 5 $(TIMED)/$*_sdf.log; echo "FAIL  timed-power: no $* delays"; exit 1; }
	@mv $@.tmp $@

# Rewritten only when it changes, so that a change of the script alone
# does not run the workload again
$(TIMED)/stretch.txt: $(CURRENT)/figures.log scripts/timed_power.py
	@mkdir -p $(@D)
	@$(TIMED_SCRIPT) stretch --config $(CURRENT_CONFIG) --log $< --period-ns $(CURRENT_PERIOD_NS) --cycles $(TIMED_CYCLES) \
	  --dump-cycles $(TIMED_DUMP_CYCLES) --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One run of one corner, named CORNER_RUN, with RUN stretch or first. It
# must stop at the end of its activity with delays on every cell. The bench
# samples the outputs at the falling edge, which the slow corner's output
# delays miss, so its verdict is not read.
$(TIMED)/runs/%.saif: $(TIMED)/stretch.txt $(TIMED_CORNERS:%=$(TIMED)/%.sdf) tb/itabirite_rdc_tb.sv \
    tb/activity_window.sv $(CURRENT_CONFIG)
	@mkdir -p $(@D)
	@$(current_workload); \
	corner=$(word 1,$(subst _, ,$*)); run=$(word 2,$(subst _, ,$*)); \
	set -- $$(awk -v run=$$run '$$1 == "RUN" && $$2 == run { print $$5, $$6 }' $(TIMED)/stretch.txt); \
	test -n "$$2" || { echo "FAIL  timed-power: no run $$run in $(TIMED)/stretch.txt"; exit 1; }; \
	dump=; \
	if [ $$run = stretch ]; then \
	  dump=$$(awk -v file=$(@D)/$${corner}_dump.vcd.tmp '$$1 == "DUMP" \
	    { printf "+dump=%s +dump_from_ns=%s +dump_to_ns=%s", file, $$4, $$5 }' $(TIMED)/stretch.txt); \
	fi; \
	rm -f $@.tmp $(@D)/$*.status; start=$$(date +%s); \
	timeout $(TIMED_TIMEOUT_S) $(call TIMED_SIM,$(INTEGRATION_NETLIST),$(TIMED)/$${corner}.sdf,$(@D)/$*.tchk,$(@D)/$*.status,$$2,$$workload $(call CURRENT_ACTIVITY,$@.tmp,$$1) $$dump) \
	  > $(@D)/$*.log 2>&1; \
	echo "timed $* $$(( $$(date +%s) - start )) s" >> $(TIMED)/runtimes.txt; \
	$(call TIMED_ENDED,$(@D)/$*.status,$$2) || { tail -n 5 $(@D)/$*.log; echo "FAIL  timed-power: $* did not reach its end"; exit 1; }; \
	$(call TIMED_ANNOTATED,$(@D)/$*.log) || { echo "FAIL  timed-power: $* has delays on some cells only"; exit 1; }; \
	if [ -n "$$dump" ]; then mv $(@D)/$${corner}_dump.vcd.tmp $(@D)/$${corner}_dump.vcd; fi
	@mv $@.tmp $@

# The runs go side by side, one thread each, the longest first.
TIMED_RUN_FILES = $(foreach run,stretch first,$(foreach corner,$(TIMED_CORNERS),$(TIMED)/runs/$(corner)_$(run).saif))

$(TIMED)/runs.stamp: $(TIMED)/stretch.txt $(TIMED_CORNERS:%=$(TIMED)/%.sdf) tb/itabirite_rdc_tb.sv tb/activity_window.sv \
    $(CURRENT_CONFIG)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(TIMED_JOBS) $(TIMED_RUN_FILES)
	@touch $@

timed-runs: $(TIMED)/runs.stamp

$(TIMED)/runs/%_dump.vcd: $(TIMED)/runs.stamp
	@test -s $@ || { echo "FAIL  timed-power: $(@F) was not written"; exit 1; }

# Pin activity of a corner's stretch and of its halves, with its names as
# OpenSTA reads them. Arguments: activity files, result
define timed_activity
	@mkdir -p $(dir $(2))
	@python3 scripts/saif_pins.py --netlist $(INTEGRATION_NETLIST) --from-saif $(1) --scope $(CURRENT_SCOPE) \
	  --out $(2).pins > $(2).log || { cat $(2).log; exit 1; }
	@$(CURRENT_SCRIPT) names --saif $(2).pins --out $(2).tmp && rm $(2).pins
	@mv $(2).tmp $(2)
endef

$(TIMED)/activity/%_timed.saif: $(TIMED)/runs.stamp scripts/saif_pins.py scripts/supply_current.py
	$(call timed_activity,$(TIMED)/runs/$*_stretch.saif,$@)

$(TIMED)/activity/%_first.saif: $(TIMED)/runs.stamp scripts/saif_pins.py scripts/supply_current.py
	$(call timed_activity,$(TIMED)/runs/$*_first.saif,$@)

$(TIMED)/activity/%_second.saif: $(TIMED)/runs.stamp scripts/saif_pins.py scripts/supply_current.py
	$(call timed_activity,$(TIMED)/runs/$*_stretch.saif --until-saif $(TIMED)/runs/$*_first.saif,$@)

# The dumped cycles as one window of pin activity, for OpenSTA's reading
# of the dump
$(TIMED)/activity/%_window.saif.gz: $(TIMED)/runs/%_dump.vcd scripts/vcd_windows.py scripts/supply_current.py
	@mkdir -p $(@D)
	@set -- $$(awk '$$1 == "DUMP" { print $$2, $$3 }' $(TIMED)/stretch.txt); \
	python3 scripts/vcd_windows.py --vcd $< --from-ns $$1 --window-ns $$(awk -v count=$$2 'BEGIN { print count * $(CURRENT_PERIOD_NS) }') \
	  --count 1 --out $(TIMED)/$*_window > $(TIMED)/$*_window.log || { cat $(TIMED)/$*_window.log; exit 1; }
	@$(CURRENT_SCRIPT) windows --netlist $(INTEGRATION_NETLIST) --cycles $(TIMED)/$*_window --scope $(CURRENT_SCOPE) \
	  --out $(TIMED)/$*_window >> $(TIMED)/$*_window.log || { cat $(TIMED)/$*_window.log; exit 1; }
	@mv $(TIMED)/$*_window/window_0000.saif.gz $@ && rm $(TIMED)/$*_window/window_0000.vcd

# The zero-delay workload over the same stretch, stopped at its end
$(TIMED)/activity/zero_delay.saif: $(TIMED)/stretch.txt $(CURRENT)/figures.log scripts/saif_pins.py scripts/supply_current.py
	@mkdir -p $(TIMED)/runs
	@$(current_workload); \
	set -- $$(awk '$$1 == "RUN" && $$2 == "stretch" { print $$5, $$6 }' $(TIMED)/stretch.txt); \
	rm -f $(TIMED)/runs/zero_delay.status; \
	timeout $(CURRENT_TIMEOUT_S) $(call CURRENT_SIM_UNTIL,$(INTEGRATION_NETLIST),$(TIMED)/runs/zero_delay.status,$$2,$$workload $(call CURRENT_ACTIVITY,$(TIMED)/runs/zero_delay.saif,$$1)) \
	  > $(TIMED)/runs/zero_delay.log 2>&1; \
	$(call TIMED_ENDED,$(TIMED)/runs/zero_delay.status,$$2) || { tail -n 5 $(TIMED)/runs/zero_delay.log; echo "FAIL  timed-power: the zero-delay run did not reach its end"; exit 1; }
	$(call timed_activity,$(TIMED)/runs/zero_delay.saif,$@)

# The current of each dumped cycle by the dump's model, with the corner's
# library copy and supply
TIMED_SUPPLY_slow := 1.08
TIMED_SUPPLY_typ  := 1.20
TIMED_SUPPLY_fast := 1.32

$(TIMED)/%_cycles.txt: $(TIMED)/runs/%_dump.vcd $(POWER_LIB_SUMS) scripts/droop_current.py
	@set -- $$(awk '$$1 == "DUMP" { print $$2, $$3 }' $(TIMED)/stretch.txt); \
	$(PYTHON_EXE) scripts/droop_current.py --vcd $< --netlist $(INTEGRATION_NETLIST) --def $(INTEGRATION_DEF) \
	  --lef $(DROOP_LEFS) --spef $(TIMED_SPEF_$*) --liberty $(POWER_LIBS_$(TIMED_VIEW_$*)) --supply-v $(TIMED_SUPPLY_$*) \
	  --from-ns $$1 --cycles $$2 --period-ns $(CURRENT_PERIOD_NS) --bin-ps $(DROOP_BIN_PS) --tiles $(DROOP_TILES) \
	  --name "$(INTEGRATION_NAME)" --out $@.tmp > $(TIMED)/$*_cycles.log \
	  || { cat $(TIMED)/$*_cycles.log; echo "FAIL  timed-power: no $* current by cycle"; exit 1; }
	@mv $@.tmp $@

# One OpenSTA session a corner, on one thread
TIMED_READINGS = timed=$(TIMED)/activity/$(1)_timed.saif first=$(TIMED)/activity/$(1)_first.saif second=$(TIMED)/activity/$(1)_second.saif \
	window=$(TIMED)/activity/$(1)_window.saif.gz zero=$(TIMED)/activity/zero_delay.saif sustained=$(CURRENT)/sustained_sta.saif
TIMED_POWER = $(TIMED_CORNERS:%=$(TIMED)/power_%.txt)
TIMED_CYCLE_TABLES = $(TIMED_CORNERS:%=$(TIMED)/%_cycles.txt)

$(TIMED)/power_%.txt: $(TIMED)/activity/%_timed.saif $(TIMED)/activity/%_first.saif $(TIMED)/activity/%_second.saif \
    $(TIMED)/activity/%_window.saif.gz $(TIMED)/activity/zero_delay.saif $(CURRENT)/sustained_sta.saif $(INTEGRATION_SPEF_typ) $(INTEGRATION_SPEF_slow) \
    $(INTEGRATION_SPEF_fast) $(POWER_LIB_SUMS) flow/timed_power.tcl $(INTEGRATION_SDC_func)
	@THREADS=1 TIMED_CORNER=$(TIMED_VIEW_$*) TIMED_LIBS="$(POWER_LIBS_$(TIMED_VIEW_$*))" POWER_LIB_SUMS=$(POWER_LIB_SUMS) \
	  TIMED_LEFS="$(INTEGRATION_LEFS)" TIMED_DEF=$(INTEGRATION_DEF) TIMED_SPEF=$(INTEGRATION_SPEF_$*) \
	  MODE_SDC="$(INTEGRATION_SDC_func)" TIMED_SCOPE=$(CURRENT_SCOPE) TIMED_ACTIVITY="$(call TIMED_READINGS,$*)" \
	  TIMED_OUT=$@ timeout $(TIMED_TIMEOUT_S) $(CURRENT_POWER_RUN) -log $(TIMED)/power_$*.log flow/timed_power.tcl \
	  > /dev/null 2>&1 || { tail -n 5 $(TIMED)/power_$*.log; echo "FAIL  timed-power: the $* session failed"; exit 1; }

TIMED_REPORT = $(TIMED_SCRIPT) report --stretch $(TIMED)/stretch.txt --def $(INTEGRATION_DEF) \
	--corner $(foreach corner,$(TIMED_CORNERS),$(corner)=$(1)/power_$(corner).txt,$(TIMED)/$(corner)_cycles.txt,$(firstword $(POWER_LIBS_$(TIMED_VIEW_$(corner))))) \
	--period-ns $(CURRENT_PERIOD_NS) --peak-cycles $(TIMED_PEAK_CYCLES) --settle-pct $(2) \
	--name "$(INTEGRATION_NAME)" --report $(3)

$(TIMED)/timed.rpt: $(TIMED_POWER) $(TIMED_CYCLE_TABLES) scripts/timed_power.py
	@$(call TIMED_REPORT,$(TIMED),$(TIMED_SETTLE_PCT),$@.tmp) > $(TIMED)/timed.log; \
	status=$$?; cat $(TIMED)/timed.log; test $$status -eq 0
	@mv $@.tmp $@

# The files after the runs are made four at a time as well.
timed-power: $(TIMED)/runs.stamp
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(TIMED_JOBS) $(TIMED_POWER) $(TIMED_CYCLE_TABLES)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TIMED)/timed.rpt

# Planted faults on the last run's readings: a settle limit of zero, which
# any difference between the halves breaks, a session's file cut off
# before its end, and a file without the second half's reading. The report
# must refuse each.
TIMED_FAULT := $(TIMED)/fault

timed-power-fault: scripts/timed_power.py
	@$(call integration_inputs,$(TIMED_POWER) $(TIMED_CYCLE_TABLES))
	@rm -rf $(TIMED_FAULT) && mkdir -p $(TIMED_FAULT)/settle $(TIMED_FAULT)/truncated $(TIMED_FAULT)/reading
	@for fault in settle truncated reading; do cp $(TIMED_POWER) $(TIMED_FAULT)/$$fault/; done
	@head -n -1 $(TIMED)/power_slow.txt > $(TIMED_FAULT)/truncated/power_slow.txt
	@grep -v '^READING second ' $(TIMED)/power_typ.txt > $(TIMED_FAULT)/reading/power_typ.txt
	@status=0; \
	for fault in "settle:0:the halves differ by" "truncated:$(TIMED_SETTLE_PCT):no POWER header or no END line" \
	    "reading:$(TIMED_SETTLE_PCT):no reading of second"; do \
	  name=$${fault%%:*}; rest=$${fault#*:}; limit=$${rest%%:*}; expected=$${rest#*:}; \
	  log=$(TIMED_FAULT)/$$name.log; \
	  if $(call TIMED_REPORT,$(TIMED_FAULT)/$$name,$$limit,$(TIMED_FAULT)/$$name.rpt) > $$log 2>&1; then \
	    echo "FAIL  timed-power-fault $$name: the report passed"; status=1; \
	  elif grep -q "$$expected" $$log; then \
	    grep -h -m 1 '^FAIL' $$log; echo "PASS  timed-power-fault $$name: the report refuses"; \
	  else \
	    tail -n 5 $$log; echo "FAIL  timed-power-fault $$name: failed for another reason"; status=1; \
	  fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Pulse rejection
# ----------------------------------------------------------------------------

# The simulator filters a pulse shorter than a cell path's delay, as the
# inertial delay of SDF annotation does. The slow corner's first cycles of
# the stretch run again with the reject and error limits of every cell path
# set to half its delay and to none, which passes every pulse as a
# transport delay would, beside the zero-delay run of the same cycles, which
# filters every glitch. OpenSTA reads all four. Not part of the release
# build.
TIMED_PULSES        := $(TIMED)/pulses
TIMED_PULSE_CYCLES  ?= 320
TIMED_PULSE_PERCENT := 100 50 0

$(TIMED_PULSES)/reject_%.sdf: $(TIMED)/slow.sdf scripts/sdf_pulse.py
	@mkdir -p $(@D)
	@python3 scripts/sdf_pulse.py --sdf $< --percent $* --out $@.tmp
	@mv $@.tmp $@

$(TIMED_PULSES)/zero.saif: $(TIMED)/stretch.txt
	@mkdir -p $(@D)
	@$(current_workload); \
	set -- $$(awk -v count=$(TIMED_PULSE_CYCLES) -v period=$(CURRENT_PERIOD_NS) \
	  '$$1 == "RUN" && $$2 == "stretch" { printf "%d %d", $$5, $$5 + count * period * 1000 }' $(TIMED)/stretch.txt); \
	timeout $(CURRENT_TIMEOUT_S) $(call CURRENT_SIM_UNTIL,$(INTEGRATION_NETLIST),$(@D)/zero.status,$$2,$$workload $(call CURRENT_ACTIVITY,$@.tmp,$$1)) \
	  > $(@D)/zero.log 2>&1; \
	$(call TIMED_ENDED,$(@D)/zero.status,$$2) || { tail -n 5 $(@D)/zero.log; echo "FAIL  timed-pulses: the zero-delay run did not reach its end"; exit 1; }
	@mv $@.tmp $@

$(TIMED_PULSES)/reject_%.saif: $(TIMED_PULSES)/reject_%.sdf $(TIMED)/stretch.txt
	@$(current_workload); \
	set -- $$(awk -v count=$(TIMED_PULSE_CYCLES) -v period=$(CURRENT_PERIOD_NS) \
	  '$$1 == "RUN" && $$2 == "stretch" { printf "%d %d", $$5, $$5 + count * period * 1000 }' $(TIMED)/stretch.txt); \
	timeout $(TIMED_TIMEOUT_S) $(call TIMED_SIM,$(INTEGRATION_NETLIST),$<,$(@D)/reject_$*.tchk,$(@D)/reject_$*.status,$$2,$$workload $(call CURRENT_ACTIVITY,$@.tmp,$$1)) \
	  > $(@D)/reject_$*.log 2>&1; \
	$(call TIMED_ENDED,$(@D)/reject_$*.status,$$2) || { tail -n 5 $(@D)/reject_$*.log; echo "FAIL  timed-pulses: the run at $*% did not reach its end"; exit 1; }
	@mv $@.tmp $@

$(TIMED_PULSES)/activity/%.saif: $(TIMED_PULSES)/%.saif scripts/saif_pins.py scripts/supply_current.py
	$(call timed_activity,$<,$@)

TIMED_PULSE_READINGS = $(foreach percent,$(TIMED_PULSE_PERCENT),reject_$(percent)=$(TIMED_PULSES)/activity/reject_$(percent).saif) \
	zero=$(TIMED_PULSES)/activity/zero.saif

timed-pulses: $(INTEGRATION_SPEF_slow) $(POWER_LIB_SUMS) flow/timed_power.tcl
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(TIMED_JOBS) \
	  $(foreach reading,$(TIMED_PULSE_READINGS),$(word 2,$(subst =, ,$(reading))))
	@THREADS=$(TIMED_JOBS) TIMED_CORNER=$(TIMED_VIEW_slow) TIMED_LIBS="$(POWER_LIBS_$(TIMED_VIEW_slow))" \
	  POWER_LIB_SUMS=$(POWER_LIB_SUMS) TIMED_LEFS="$(INTEGRATION_LEFS)" TIMED_DEF=$(INTEGRATION_DEF) \
	  TIMED_SPEF=$(INTEGRATION_SPEF_slow) MODE_SDC="$(INTEGRATION_SDC_func)" TIMED_SCOPE=$(CURRENT_SCOPE) \
	  TIMED_ACTIVITY="$(TIMED_PULSE_READINGS)" TIMED_OUT=$(TIMED_PULSES)/power.txt \
	  timeout $(TIMED_TIMEOUT_S) $(CURRENT_POWER_RUN) -log $(TIMED_PULSES)/power.log flow/timed_power.tcl > /dev/null 2>&1 \
	  || { tail -n 5 $(TIMED_PULSES)/power.log; echo "FAIL  timed-pulses: the session failed"; exit 1; }
	@echo "PULSES $(INTEGRATION_NAME), slow corner, $(TIMED_PULSE_CYCLES) cycles from the stretch's start"
	@awk '$$1 == "READING" { total[$$2] = $$10; order[++count] = $$2 } END { \
	  for (index_ = 1; index_ <= count; index_++) { name = order[index_]; \
	    printf "PULSES %-11s %9.3f mW  %+6.1f %% over the inertial default\n", name, total[name], 100 * (total[name] / total["reject_100"] - 1) } }' \
	  $(TIMED_PULSES)/power.txt

# Intermediate files of the chain are kept for the views and the droop.
.PRECIOUS: $(TIMED)/%.sdf $(TIMED)/runs/%.saif $(TIMED)/runs/%_dump.vcd $(TIMED)/activity/%_timed.saif \
           $(TIMED)/activity/%_first.saif $(TIMED)/activity/%_second.saif $(TIMED)/activity/%_window.saif.gz \
           $(TIMED)/%_cycles.txt $(TIMED_PULSES)/reject_%.sdf $(TIMED_PULSES)/reject_%.saif $(TIMED_PULSES)/activity/%.saif

# ----------------------------------------------------------------------------
# Decap cells against the kit's deck
# ----------------------------------------------------------------------------

# Two rows of the platform's decap cells between logic cells, in both
# orientations, show whether the cells break rule M1.b by abutment alone.
# The planted fault opens a 0.1 um gap between the cells, which must break
# M1.b.
DECAP       := $(INTEGRATION)/decap
DECAP_CELLS := sg13g2_inv_1 sg13g2_decap_4:flip sg13g2_nand2_1 sg13g2_decap_8:flip sg13g2_sdfrbpq_1 \
               sg13g2_decap_4 sg13g2_a21oi_1 sg13g2_decap_8 sg13g2_decap_4:flip sg13g2_buf_1

# A row and its DRC: folder, overlap of the cells in um
define decap_drc
	@rm -rf $(1) && mkdir -p $(1)
	@$(PYTHON_EXE) scripts/decap_row.py --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --cells $(DECAP_CELLS) \
	  --overlap-um $(2) --out $(1)/row.gds
	@cd $(1) && timeout $(SEAM_DRC_TIMEOUT_S) $(PYTHON_EXE) $(SEAM_DRC_DIR)/run_drc.py --path=row.gds --topcell=row \
	  --run_dir=drc --mp=1 --no_density --run_mode=flat > drc.log 2>&1; \
	  status=$$?; if [ $$status -gt 1 ] || [ ! -s drc/row_row_full.lyrdb ]; then \
	    tail -n 5 drc.log; echo "FAIL  $@: the deck did not finish (exit $$status)"; exit 1; fi
endef

decap_rules = python3 -c 'import sys, xml.etree.ElementTree as tree; \
	print(" ".join(sorted({item.findtext("category").strip("\x27") for item in tree.parse(sys.argv[1]).getroot().iter("item")})))' $(1)

decap-drc: scripts/decap_row.py
	$(call decap_drc,$(DECAP),0)
	@rules=$$($(call decap_rules,$(DECAP)/drc/row_row_full.lyrdb)); \
	if [ -n "$$rules" ]; then echo "FAIL  decap-drc: the rows break $$rules"; exit 1; fi; \
	echo "PASS  decap-drc: $(words $(DECAP_CELLS)) cells in two rows, no marker"

decap-drc-fault: scripts/decap_row.py
	$(call decap_drc,$(DECAP)/fault,-0.1)
	@rules=$$($(call decap_rules,$(DECAP)/fault/drc/row_row_full.lyrdb)); \
	case " $$rules " in *" M1.b "*) echo "PASS  decap-drc-fault: a 0.1 um gap breaks $$rules";; \
	  *) echo "FAIL  decap-drc-fault: a 0.1 um gap breaks '$$rules', not M1.b"; exit 1;; esac

# ----------------------------------------------------------------------------
# Capacitance of the decap cells
# ----------------------------------------------------------------------------

# Each cell's transistor netlist from the kit, between a supply with a 1 V
# small-signal swing and ground, at the three operating points of the
# Liberty models. The expected figures are the typical corner's at 160 MHz,
# and the planted faults halve every gate width and hide the model files.
DECAP_KIT        := $(PDK_ROOT)/ihp-sg13g2
DECAP_CAP        := $(INTEGRATION)/decap_capacitance
DECAP_CAP_CELLS  := sg13g2_decap_4 sg13g2_decap_8
DECAP_EXPECT_FF  := sg13g2_decap_4=17.92 sg13g2_decap_8=35.47
DECAP_CAP_SCRIPT  = $(PYTHON_EXE) scripts/decap_capacitance.py --kit $(DECAP_KIT) \
                    --netlist $(DECAP_KIT)/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice \
                    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --cells $(DECAP_CAP_CELLS)

.PHONY: decap-capacitance decap-capacitance-fault

decap-capacitance: scripts/decap_capacitance.py
	@rm -rf $(DECAP_CAP) && mkdir -p $(DECAP_CAP)
	@$(DECAP_CAP_SCRIPT) --expect $(DECAP_EXPECT_FF) --out $(DECAP_CAP) > $(DECAP_CAP)/capacitance.rpt 2>&1; \
	  status=$$?; cat $(DECAP_CAP)/capacitance.rpt; if [ $$status -ne 0 ]; then echo "FAIL  decap-capacitance"; exit 1; fi
	@echo "PASS  decap-capacitance: $(DECAP_EXPECT_FF) fF within 5%"

decap-capacitance-fault: scripts/decap_capacitance.py
	@rm -rf $(DECAP_CAP)_fault && mkdir -p $(DECAP_CAP)_fault
	@if $(DECAP_CAP_SCRIPT) --corners typ --width-scale 0.5 --expect $(DECAP_EXPECT_FF) \
	    --out $(DECAP_CAP)_fault/width > $(DECAP_CAP)_fault/width.log 2>&1; then \
	  cat $(DECAP_CAP)_fault/width.log; echo "FAIL  decap-capacitance-fault: half the gate width passed"; exit 1; fi
	@grep -q 'expected .* fF within' $(DECAP_CAP)_fault/width.log \
	  || { cat $(DECAP_CAP)_fault/width.log; echo "FAIL  decap-capacitance-fault: half the gate width failed for another reason"; exit 1; }
	@if $(DECAP_CAP_SCRIPT) --corners typ --models $(DECAP_CAP)_fault/no_models \
	    --out $(DECAP_CAP)_fault/models > $(DECAP_CAP)_fault/models.log 2>&1; then \
	  cat $(DECAP_CAP)_fault/models.log; echo "FAIL  decap-capacitance-fault: no model files passed"; exit 1; fi
	@grep '^FAIL' $(DECAP_CAP)_fault/width.log $(DECAP_CAP)_fault/models.log | sed 's/^[^:]*://'
	@echo "PASS  decap-capacitance-fault: half the gate width and missing model files both fail"

# ----------------------------------------------------------------------------
# Decap cells put into the routed layout
# ----------------------------------------------------------------------------

# The routed layout's filler cells give way to decap cells, widest first, as
# a final stage would place them after routing, so the router never saw
# them. The kit's Metal1 rules then run on the whole layout, and the closest
# approach of a decap cell's own Metal1 to the router's Metal1 is listed for
# a window of the canceller. The planted fault moves every decap cell 0.1 um
# east onto its neighbour, which must break M1.b in the window.
DECAP_ROUTED    := $(INTEGRATION)/decap_routed
DECAP_FILL      := sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
DECAP_WINDOW    ?= 1400 600 1700 900
DECAP_M1_SPACE   = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["drc_rules"]["M1_b"])' \
                   $(SEAM_DRC_DIR)/rule_decks/sg13g2_tech_default.json)
DECAP_LEFS      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                   $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
DECAP_GDS       := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

# Decap cells into a copy of the routed database and its GDS: folder, shift
# of the decap cells in um
define decap_routed
	@$(call integration_inputs,$(INTEGRATION_DB))
	@rm -rf $(1) && mkdir -p $(1) && cp $(INTEGRATION_DB) $(1)/routed.odb
	@DECAP_DB=$(1)/routed.odb DECAP_OUT=$(1)/decap DECAP_CELLS="$(DECAP_FILL)" DECAP_SHIFT_UM=$(2) \
	  timeout $(INTEGRATION_TIMEOUT_S) $(INTEGRATION_RUN) -log $(1)/decap.log flow/decap_after_route.tcl > /dev/null \
	  || { tail -n 20 $(1)/decap.log; echo "FAIL  $@: the router session failed"; exit 1; }
	@rm $(1)/routed.odb
	@$(PYTHON_EXE) scripts/merge_gds.py --def $(1)/decap.def --tech $(PLATFORM_DIR)/sg13g2.lyt --lef $(DECAP_LEFS) \
	  --gds $(DECAP_GDS) --top $(TOP) --out $(1)/decap.gds > $(1)/gds.log 2>&1 \
	  || { tail -n 20 $(1)/gds.log; echo "FAIL  $@: no GDS"; exit 1; }
	@$(PYTHON_EXE) scripts/decap_clip.py --gds $(1)/decap.gds --top $(TOP) --window $(DECAP_WINDOW) --out $(1)/clip.gds
endef

# The kit's Metal1 table: folder, GDS stem, top cell
define decap_metal1
	@cd $(1) && timeout $(SEAM_DRC_TIMEOUT_S) $(PYTHON_EXE) $(SEAM_DRC_DIR)/run_drc.py --path=$(2).gds --topcell=$(3) \
	  --run_dir=drc_$(2) --mp=$(INTEGRATION_THREADS) --table=metal1 --no_density > drc_$(2).log 2>&1; \
	  status=$$?; if [ $$status -gt 1 ] || [ ! -s drc_$(2)/$(2)_$(3)_metal1.lyrdb ]; then \
	    tail -n 5 drc_$(2).log; echo "FAIL  $@: the deck did not finish (exit $$status)"; exit 1; fi
endef

.PHONY: decap-after-route decap-after-route-fault

decap-after-route: flow/decap_after_route.tcl scripts/decap_clip.py scripts/decap_spacing.py scripts/decap_marker.py
	$(call decap_routed,$(DECAP_ROUTED),0)
	$(call decap_metal1,$(DECAP_ROUTED),decap,$(TOP))
	@$(PYTHON_EXE) scripts/decap_spacing.py --gds $(DECAP_ROUTED)/clip.gds --top clip --skip 'sg13g2_*' \
	  --rule-um $(DECAP_M1_SPACE) --reach-um 0.4 --list 3 --view-um 4 --png $(DECAP_ROUTED)/closest.png \
	  > $(DECAP_ROUTED)/spacing.rpt || { cat $(DECAP_ROUTED)/spacing.rpt; echo "FAIL  $@: no spacing"; exit 1; }
	@cat $(DECAP_ROUTED)/decap.rpt; grep '^SPACING' $(DECAP_ROUTED)/spacing.rpt
	@rules=$$($(call decap_rules,$(DECAP_ROUTED)/drc_decap/decap_$(TOP)_metal1.lyrdb)); \
	violations=$$(awk '/router check violations/ { print $$NF }' $(DECAP_ROUTED)/decap.rpt); \
	if [ -n "$$rules" ]; then echo "FAIL  decap-after-route: the layout breaks $$rules"; exit 1; fi; \
	if [ "$$violations" != 0 ]; then echo "FAIL  decap-after-route: $$violations router check violations"; exit 1; fi; \
	echo "PASS  decap-after-route: decap cells after routing, no Metal1 marker on the whole layout"

decap-after-route-fault: flow/decap_after_route.tcl scripts/decap_clip.py
	$(call decap_routed,$(DECAP_ROUTED)_fault,0.1)
	$(call decap_metal1,$(DECAP_ROUTED)_fault,clip,clip)
	@rules=$$($(call decap_rules,$(DECAP_ROUTED)_fault/drc_clip/clip_clip_metal1.lyrdb)); \
	case " $$rules " in *" M1.b "*) echo "PASS  decap-after-route-fault: decap cells 0.1 um east break $$rules";; \
	  *) echo "FAIL  decap-after-route-fault: decap cells 0.1 um east break '$$rules', not M1.b"; exit 1;; esac

# ----------------------------------------------------------------------------
# Supply feeds of the lower and the upper instance
# ----------------------------------------------------------------------------

# The chip's TopMetal2 straps run east to west every 200 um from y = 100 um
# of the lower instance's origin. The die height is no multiple of the
# pitch, so the upper instance meets them at other heights. Each instance
# gets a copy of the sign-off configuration with its own feeds, and sign-off
# runs its IR check on each, with the power of the same workload. Each
# instance is fed alone, although the two grids join at the seam.
FEEDS          := $(INTEGRATION)/feeds
FEEDS_FIRST_UM ?= 100
FEEDS_PITCH_UM ?= 200
FEEDS_SIDES    := lower upper
FEEDS_INSTANCE_lower := 0
FEEDS_INSTANCE_upper := 1

# The lower instance's feeds, found from the layout, must equal those that
# the configuration states.
FEEDS_COMPARE_lower := --compare

FEED_POINTS = python3 scripts/feed_points.py --def $(INTEGRATION_DEF) --config signoff/$(TOP).toml \
	--first-um $(1) --pitch-um $(FEEDS_PITCH_UM) --instance $(2)

$(FEEDS)/$(TOP)_%.toml: $(INTEGRATION_STAMP) signoff/$(TOP).toml scripts/feed_points.py
	@mkdir -p $(@D)
	@$(call FEED_POINTS,$(FEEDS_FIRST_UM),$(FEEDS_INSTANCE_$*)) $(FEEDS_COMPARE_$*) \
	  --files def=$(INTEGRATION_DEF) gds=$(INTEGRATION_GDS) synth=$(INTEGRATION_SYNTH) --out $@

# Both runs go side by side, two cores each.
feeds: $(FEEDS_SIDES:%=$(FEEDS)/$(TOP)_%.toml) scripts/feed_drops.py
	@for side in $(FEEDS_SIDES); do \
	  ( $(SIGNOFF_RUN) $(FEEDS)/$(TOP)_$$side.toml --only ir -j $$(( $(INTEGRATION_THREADS) / 2 )) \
	      --out $(FEEDS)/ir_$$side > $(FEEDS)/ir_$$side.log 2>&1; echo $$? > $(FEEDS)/ir_$$side.status ) & \
	done; wait
	@python3 scripts/feed_drops.py --name "$(INTEGRATION_NAME)" --share-pct $(FEEDS_SHARE_PCT) \
	  $(foreach side,$(FEEDS_SIDES),--run $(side)=$(FEEDS)/ir_$(side)) --report $(FEEDS)/feeds.rpt

# The block's share of the limit (Itabirite-RDC Read Channel, section 8)
FEEDS_SHARE_PCT ?= 2.0

# Two planted faults: the straps taken to start 20 um higher, which the
# lower instance's comparison must refuse, and a block share of 0.05%,
# below the drops that the last runs measured, which the drop table must
# refuse.
feeds-fault: $(INTEGRATION_STAMP)
	@mkdir -p $(FEEDS)/fault
	@status=0; \
	if $(call FEED_POINTS,$$(( $(FEEDS_FIRST_UM) + 20 )),0) --compare > $(FEEDS)/fault/compare.log 2>&1; then \
	  echo "FAIL  feeds-fault: feeds 20 um off equal the configuration's"; status=1; \
	elif grep -q 'differ from' $(FEEDS)/fault/compare.log; then \
	  cat $(FEEDS)/fault/compare.log; echo "PASS  feeds-fault: feeds 20 um off differ"; \
	else \
	  cat $(FEEDS)/fault/compare.log; echo "FAIL  feeds-fault: the comparison failed for another reason"; status=1; \
	fi; \
	if python3 scripts/feed_drops.py --name fault --share-pct 0.05 \
	    $(foreach side,$(FEEDS_SIDES),--run $(side)=$(FEEDS)/ir_$(side)) --report $(FEEDS)/fault/feeds.rpt \
	    > $(FEEDS)/fault/drops.log 2>&1; then \
	  echo "FAIL  feeds-fault: drops over a 0.05% share passed"; status=1; \
	elif grep -q 'over the block.s share' $(FEEDS)/fault/drops.log; then \
	  grep '^FAIL' $(FEEDS)/fault/drops.log; echo "PASS  feeds-fault: drops over a 0.05% share fail"; \
	else \
	  cat $(FEEDS)/fault/drops.log; echo "FAIL  feeds-fault: the drop table failed for another reason"; status=1; \
	fi; exit $$status

# ----------------------------------------------------------------------------
# Droop within the peak cycles
# ----------------------------------------------------------------------------

# The slow corner's run of the timed workload dumps its cycles, and the
# droop reads those about the heaviest of them. Each transition charges the
# supply with its driver's internal energy, and a rising one also with its
# net's wire and pin capacitance, in bins of a tile grid. The rails' capacitance
# is the kit's cell netlists at rest at the slow corner, and each tile
# reaches the chip's feeds through the resistance that the feeds' IR runs
# give it. ngspice then runs the tiles with ideal feeds and behind the
# loop impedance that the integration notes allow the chip, a resistance in
# series with an inductance, and each must hold the limit.
DROOP              := $(INTEGRATION)/droop
DROOP_CORNER_V     := 1.08
DROOP_IR_V         := 1.20
DROOP_LIMIT_MV     ?= 60
DROOP_CHIP_MOHM    ?= 50
DROOP_CHIP_PH      ?= 9
DROOP_BEFORE       ?= 12
DROOP_AFTER        ?= 12
DROOP_BIN_PS       ?= 50
DROOP_TILES        ?= 8 6
DROOP_SPEF          = $(TIMED_SPEF_slow)
DROOP_KIT          := $(PDK_ROOT)/ihp-sg13g2
DROOP_LEFS         := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Metal resistance at 125 C over the IR runs' 25 C, for aluminium at about
# 0.4% per kelvin
DROOP_RESISTANCE_SCALE ?= 1.40

# The dump of the timed workload at the slow corner names the heaviest
# cycle, and the droop reads the cycles about it.
$(DROOP)/peak.txt: $(TIMED)/slow_cycles.txt $(TIMED)/stretch.txt
	@mkdir -p $(@D)
	@set -- $$(awk '$$1 == "DUMP" { print $$2, $$3 }' $(TIMED)/stretch.txt); \
	awk -v from=$$1 -v count=$$2 -v period=$(CURRENT_PERIOD_NS) -v before=$(DROOP_BEFORE) -v after=$(DROOP_AFTER) \
	  '$$1 == "CYCLE" { charge = $$4 + $$7; if (charge > heaviest) { heaviest = charge; window = $$2 } } \
	  END { if (heaviest == "") exit 1; first = window - before; if (first > count - before - after) first = count - before - after; \
	    if (first < 0) first = 0; start = from + first * period; \
	    printf "%d %.3f %d %.3f\n", window, start, before + after, start + (before + after) * period }' \
	  $(TIMED)/slow_cycles.txt > $@.tmp || { echo "FAIL  droop: no cycle in $(TIMED)/slow_cycles.txt"; exit 1; }
	@mv $@.tmp $@

# Timing checks of the slow run's dumped part, counted inside the block
$(DROOP)/timing_checks.txt: $(TIMED)/runs/slow_dump.vcd
	@mkdir -p $(@D)
	@awk -F '\t' 'NR > 1 && $$1 > 1000000 { if ($$2 ~ /\.stage1\$$/) first++; else other++ } \
	  END { printf "DROOP timing checks after 1 us: %d on synchronizer first stages, %d elsewhere\n", first, other }' \
	  $(TIMED)/runs/slow_stretch.tchk > $@
	@cat $@

$(DROOP)/capacitance.txt: $(INTEGRATION_STAMP) scripts/droop_intrinsic.py
	@mkdir -p $(DROOP)/intrinsic
	@$(PYTHON_EXE) scripts/droop_intrinsic.py --kit $(DROOP_KIT) \
	  --cells $(DROOP_KIT)/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --sram-cdl $(DROOP_KIT)/libs.ref/sg13g2_sram/cdl/RM_IHPSG13_1P_256x64_c2_bm_bist.cdl \
	  --sram-array RM_IHPSG13_256x64_c2_1P_MATRIX_pcell_1 --sram-column RM_IHPSG13_256x64_c2_1P_COLUMN_pcell_0 \
	  --netlist $(INTEGRATION_NETLIST) \
	  --corner slow --name "$(INTEGRATION_NAME)" --out $(DROOP)/intrinsic --table $@.tmp > $(DROOP)/intrinsic.rpt \
	  || { cat $(DROOP)/intrinsic.rpt; echo "FAIL  droop: no rail capacitance"; exit 1; }
	@mv $@.tmp $@
	@grep '^INTRINSIC [a-z]*:' $(DROOP)/intrinsic.rpt

$(DROOP)/current.txt: $(TIMED)/runs/slow_dump.vcd $(DROOP)/peak.txt $(DROOP)/timing_checks.txt $(DROOP)/capacitance.txt \
    scripts/droop_current.py
	@set -- $$(cat $(DROOP)/peak.txt); \
	$(PYTHON_EXE) scripts/droop_current.py --vcd $< --netlist $(INTEGRATION_NETLIST) --def $(INTEGRATION_DEF) \
	  --lef $(DROOP_LEFS) --spef $(DROOP_SPEF) --liberty $(INTEGRATION_LIBS_slow) --supply-v $(DROOP_CORNER_V) \
	  --from-ns $$2 --cycles $$3 --period-ns $(CURRENT_PERIOD_NS) --bin-ps $(DROOP_BIN_PS) --tiles $(DROOP_TILES) \
	  --capacitance $(DROOP)/capacitance.txt --name "$(INTEGRATION_NAME)" --out $@.tmp > $(DROOP)/current.log \
	  || { cat $(DROOP)/current.log; echo "FAIL  droop: no current"; exit 1; }
	@mv $@.tmp $@
	@cat $(DROOP)/current.log

# Each side's IR run of the feeds analysis must be of this layout.
DROOP_MODEL = $(PYTHON_EXE) scripts/droop_model.py --current $(1) --def $(INTEGRATION_DEF) \
	$(foreach side,$(FEEDS_SIDES),--ir $(side)=$(FEEDS)/ir_$(side)) --ir-supply-v $(DROOP_IR_V) \
	--supply-v $(DROOP_CORNER_V) --resistance-scale $(DROOP_RESISTANCE_SCALE) --limit-mv $(DROOP_LIMIT_MV) \
	--chip-mohm $(DROOP_CHIP_MOHM) --chip-ph $(DROOP_CHIP_PH) --name "$(INTEGRATION_NAME)" $(2)

droop: $(DROOP)/current.txt scripts/droop_model.py
	@$(call DROOP_MODEL,$<,--out $(DROOP)/model --report $(DROOP)/droop.rpt)

# Planted faults on the last run's current: no capacitance on the rails,
# the current scaled to a quarter over the limit by the last droop, and a
# current file cut off before its end. The analysis must refuse each.
droop-fault: scripts/droop_model.py
	@$(call integration_inputs,$(DROOP)/current.txt $(DROOP)/droop.rpt)
	@mkdir -p $(DROOP)/fault
	@worst=$$(sed -n 's/^\(PASS\|FAIL\)  droop: \([0-9.]*\) mV.*/\2/p' $(DROOP)/droop.rpt); \
	test -n "$$worst" || { echo "FAIL  droop-fault: no droop in $(DROOP)/droop.rpt"; exit 1; }; \
	scale=$$(awk -v worst=$$worst 'BEGIN { printf "%.3f", 1.25 * $(DROOP_LIMIT_MV) / worst }'); \
	head -n -1 $(DROOP)/current.txt > $(DROOP)/fault/truncated.txt; \
	status=0; \
	for fault in "capacitance:--capacitance-scale 0:$(DROOP)/current.txt:over the limit" \
	    "current:--current-scale $$scale:$(DROOP)/current.txt:over the limit" \
	    "truncated::$(DROOP)/fault/truncated.txt:no end line"; do \
	  name=$${fault%%:*}; rest=$${fault#*:}; options=$${rest%%:*}; rest=$${rest#*:}; current=$${rest%%:*}; expected=$${rest#*:}; \
	  log=$(DROOP)/fault/$$name.log; \
	  if $(call DROOP_MODEL,$$current,$$options --out $(DROOP)/fault/$$name --report $(DROOP)/fault/$$name.rpt) > $$log 2>&1; then \
	    echo "FAIL  droop-fault $$name: the analysis passed"; status=1; \
	  elif grep -q "$$expected" $$log; then \
	    grep -h '^FAIL' $$log | head -n 1; echo "PASS  droop-fault $$name: the analysis refuses"; \
	  else \
	    cat $$log; echo "FAIL  droop-fault $$name: failed for another reason"; status=1; \
	  fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Seam of the stacked pair
# ----------------------------------------------------------------------------

# The pair is the macro twice, the upper instance directly above the lower
# as the chip abuts them, clipped to a band about the shared edge over the
# full width. The kit's deck runs on the clip flat, with its main and extra
# rules, without density and antenna rules, which need the whole chip.
# Markers within 1 um of the band's cut edges come from the cut and are
# counted apart.
SEAM         := $(INTEGRATION)/seam
SEAM_BAND_UM ?= 20
SEAM_DRC_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
SEAM_DRC_TIMEOUT_S ?= 3600
SEAM_SCRIPT   = $(PYTHON_EXE) scripts/seam.py

# Height of the seam, the lower instance's die height in um
seam_height = $$(awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } /^DIEAREA/ { print ($$8 - $$4) / units; exit }' $(INTEGRATION_DEF))

# Clip and DRC of a pair: folder, shift of the upper instance in um
define seam_drc
	@mkdir -p $(1)
	@$(SEAM_SCRIPT) clip --gds $(INTEGRATION_GDS) --top $(TOP) --band-um $(SEAM_BAND_UM) --shift $(2) --out $(1)/seam.gds
	@rm -rf $(1)/drc
	@cd $(1) && timeout $(SEAM_DRC_TIMEOUT_S) $(PYTHON_EXE) $(SEAM_DRC_DIR)/run_drc.py --path=seam.gds --topcell=seam \
	  --run_dir=drc --mp=$(INTEGRATION_THREADS) --no_density --run_mode=flat > drc.log 2>&1; \
	  status=$$?; if [ $$status -gt 1 ] || ! grep -q 'Number of DRC errors' drc.log || [ ! -s drc/seam_seam_full.lyrdb ]; then \
	    tail -n 5 drc.log; echo "FAIL  $@: the deck did not finish (exit $$status)"; exit 1; fi
endef

seam: $(INTEGRATION_STAMP) scripts/seam.py
	$(call seam_drc,$(SEAM),0 0)
	@status=0; \
	{ echo "SEAM $(INTEGRATION_NAME)"; \
	  $(SEAM_SCRIPT) markers --report $(SEAM)/drc/seam_seam_full.lyrdb --seam-um $(seam_height) --band-um $(SEAM_BAND_UM) \
	    || echo "SEAM status 1"; \
	  $(SEAM_SCRIPT) connect --gds $(INTEGRATION_GDS) --top $(TOP) --band-um $(SEAM_BAND_UM) \
	    || echo "SEAM status 1"; } > $(SEAM)/seam.rpt 2>&1; \
	cat $(SEAM)/seam.rpt; ! grep -q '^SEAM status 1' $(SEAM)/seam.rpt

# Each planted fault must fail: a 0.1 um gap between the instances in the
# deck (Metal4 and TopMetal1 spacing) and as opens, the upper instance moved
# east by one pin pitch as pins that meet the wrong partner, and a Metal4
# bar across two pairs as a short.
SEAM_PITCH_UM ?= 23.52

seam-fault: $(INTEGRATION_STAMP) scripts/seam.py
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
