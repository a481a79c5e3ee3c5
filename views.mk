# ============================================================================
# views.mk  Hand-off views of the macro and their checks
# ============================================================================

ifeq ($(origin LAYOUT_TOOL),undefined)
include tools/tools.mk
endif
include tools/views_run.mk

TOP          ?= itabirite_rdc
BUILD        ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF     ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF     ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF     ?= $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# The final database, with its DEF, netlist and GDS beside it under one stem
FINAL_DB   ?= $(BUILD)/7_eco.odb
FINAL_STEM  = $(basename $(FINAL_DB))

VIEWS      ?= build/views
VIEWS_WORK ?= build/views_scratch
VIEWS_LOGS  = $(VIEWS)/logs

# The small text views are committed here
COMMITTED := views

# The views and their checks keep to four threads and a bounded run time
VIEWS_THREADS   := 4
VIEWS_TIMEOUT_S ?= 900

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Sign-off reads the platform's copies of the Liberty files, whose cell
# tables differ from the kit's, so the views and their check read them too.
VIEWS_LIB_DIR := $(PLATFORM_DIR)/lib

VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

VIEWS_LIBS_slow_1p08V_125C := $(VIEWS_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                              $(VIEWS_LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
VIEWS_LIBS_typ_1p20V_25C   := $(VIEWS_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                              $(VIEWS_LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
# The SRAM's fast view is at -55 C, the nearest to the cells' -40 C
VIEWS_LIBS_fast_1p32V_m40C := $(VIEWS_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                              $(VIEWS_LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

VIEW_LEF      := $(VIEWS)/$(TOP).lef
VIEW_GDS      := $(VIEWS)/$(TOP).gds
VIEW_NETLIST  := $(VIEWS)/$(TOP).v
VIEW_SDC      := $(VIEWS)/$(TOP).sdc
VIEW_PINS     := $(VIEWS)/$(TOP)_pins.csv
VIEW_LIBS     := $(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.lib)
VIEW_SPEFS    := $(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.spef)
VIEW_MANIFEST := $(VIEWS)/$(TOP)_manifest.csv

# The large views are handed over by their manifest alone
VIEWS_LARGE := $(VIEW_GDS) $(VIEW_NETLIST) $(VIEW_SPEFS)
VIEWS_TEXT  := $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_SDC) $(VIEW_PINS) $(VIEW_MANIFEST)

VIEWS_FUNC_SDC  := constraints/func.sdc constraints/interfaces.sdc constraints/paths.sdc constraints/scan.sdc \
                   constraints/duty_cycle.sdc
VIEWS_MODEL_SDC := constraints/views.sdc constraints/func.sdc constraints/interfaces.sdc constraints/paths.sdc \
                   constraints/scan.sdc

# A session of the layout tool on the final database; its log goes to
# logs/ and its run time to logs/runtimes.txt.
define views_session
	@echo "views $(notdir $(2))"
	@mkdir -p $(VIEWS) $(VIEWS_WORK) $(VIEWS_LOGS)
	@start=$$(date +%s); \
	THREADS=$(VIEWS_THREADS) TOP=$(TOP) STAGE_IN=$(FINAL_DB) STAGE_OUT=$(2) PLATFORM_DIR=$(PLATFORM_DIR) $(3) \
	  timeout $(VIEWS_TIMEOUT_S) $(VIEWS_RUN) -log $(VIEWS_LOGS)/$(notdir $(2)).log $(1) > /dev/null \
	  || { tail -n 20 $(VIEWS_LOGS)/$(notdir $(2)).log; exit 1; }; \
	echo "$(notdir $(2)) $$(( $$(date +%s) - start )) s" >> $(VIEWS_LOGS)/runtimes.txt
endef

.PHONY: views views-commit check-views check-lef check-lef-fault check-pin-match check-pin-match-fault
.PHONY: check-pin-map check-pin-map-fault check-liberty check-liberty-fault check-liberty-power-fault FORCE

# One session at a time, so the views keep to their thread count
.NOTPARALLEL: views views-commit check-views check-lef check-lef-fault check-pin-match \
              check-pin-match-fault check-pin-map check-pin-map-fault check-liberty check-liberty-fault check-liberty-power-fault

# The stamp holds the final database's name and checksum, and is rewritten
# only when they change, so the views follow a database given by name too.
VIEWS_SOURCE := $(VIEWS)/final_db.stamp

$(VIEWS_SOURCE): $(FINAL_DB) FORCE
	@mkdir -p $(VIEWS)
	@md5sum $(FINAL_DB) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

views: $(VIEWS_TEXT) $(VIEWS_LARGE)
	@echo "views of $(FINAL_DB) in $(VIEWS):"
	@cd $(VIEWS) && ls -1 $(notdir $^) | sed 's/^/  /'

$(VIEW_LEF): $(VIEWS_SOURCE) flow/views_abstract.tcl flow/views_banner.tcl
	$(call views_session,flow/views_abstract.tcl,$@)

$(VIEW_PINS): $(VIEWS_SOURCE) $(VIEW_SDC) flow/views_pins.tcl flow/views_banner.tcl
	$(call views_session,flow/views_pins.tcl,$@,VIEWS_SDC_FILE=$(VIEW_SDC))
	@grep '^PINS ' $(VIEWS_LOGS)/$(notdir $@).log

$(VIEW_GDS): $(VIEWS_SOURCE) $(FINAL_STEM).gds
	@mkdir -p $(VIEWS)
	cp $(FINAL_STEM).gds $@

$(VIEW_NETLIST): $(VIEWS_SOURCE) $(FINAL_STEM).v
	@mkdir -p $(VIEWS)
	cp $(FINAL_STEM).v $@

$(VIEW_MANIFEST): $(VIEWS_LARGE) scripts/views_manifest.sh
	scripts/views_manifest.sh $@ $(VIEWS_LARGE)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# One extraction at nominal values from the final DEF, scaled into each
# corner's file. It is OpenROAD's extraction, which sign-off runs, so the
# models and the clock check time the wires that sign-off times.
EXTRACT_RUN ?= openroad -no_splash -exit

$(VIEW_SPEFS) &: $(VIEWS_SOURCE) $(FINAL_STEM).def flow/extract.tcl flow/parasitics.tcl
	@echo "views $(TOP)_nominal.spef"
	@mkdir -p $(VIEWS) $(VIEWS_WORK) $(VIEWS_LOGS)
	@start=$$(date +%s); \
	THREADS=$(VIEWS_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
	  EXTRACT_DEF=$(FINAL_STEM).def EXTRACT_CORNERS="$(VIEW_CORNERS)" EXTRACT_STEM=$(VIEWS)/$(TOP) \
	  STAGE_OUT=$(VIEWS_WORK)/$(TOP)_nominal.spef \
	  timeout $(VIEWS_TIMEOUT_S) $(EXTRACT_RUN) -log $(VIEWS_LOGS)/$(TOP)_nominal.spef.log flow/extract.tcl > /dev/null \
	  || { tail -n 20 $(VIEWS_LOGS)/$(TOP)_nominal.spef.log; exit 1; }; \
	echo "$(TOP)_nominal.spef $$(( $$(date +%s) - start )) s" >> $(VIEWS_LOGS)/runtimes.txt

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# The workload's activity at each corner is that of the timed workload
# analysis: the routed netlist's simulation with that corner's delays over
# its stretch of sign-off's workload, with its names as OpenSTA reads them.
# Its path is spelled out, since integration.mk is read after this file,
# and its layout stamp must hold this netlist.
VIEWS_TIMED           ?= build/integration/timed
VIEWS_ACTIVITY_slow_1p08V_125C ?= $(VIEWS_TIMED)/activity/slow_timed.saif
VIEWS_ACTIVITY_typ_1p20V_25C   ?= $(VIEWS_TIMED)/activity/typ_timed.saif
VIEWS_ACTIVITY_fast_1p32V_m40C ?= $(VIEWS_TIMED)/activity/fast_timed.saif
VIEWS_ACTIVITIES       = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_ACTIVITY_$(corner)))
VIEWS_ACTIVITY_LAYOUT ?= build/integration/layout.stamp
VIEWS_ACTIVITY_SCOPE  := itabirite_rdc_tb/dut
VIEWS_POWER_DIR       := $(VIEWS)/power
VIEW_POWER            := $(VIEW_CORNERS:%=$(VIEWS_POWER_DIR)/$(TOP)_%_power.txt)

# Power is read by OpenSTA, the engine of sign-off's power check, on one
# copy of the platform's Liberty files that the supply-current analysis
# reads too. The copy's checksums go into every power report. The session
# reads the final DEF, since OpenSTA cannot read the router's database.
POWER_LIB_DIR  := build/power_lib
POWER_LIB_SUMS := $(POWER_LIB_DIR)/libraries.sha256
$(foreach corner,$(VIEW_CORNERS),$(eval POWER_LIBS_$(corner) := $(addprefix $(POWER_LIB_DIR)/,$(notdir $(VIEWS_LIBS_$(corner))))))
VIEWS_POWER_RUN ?= openroad -no_splash -threads $(VIEWS_THREADS) -exit

$(POWER_LIB_SUMS): $(foreach corner,$(VIEW_CORNERS),$(VIEWS_LIBS_$(corner)))
	@mkdir -p $(POWER_LIB_DIR)
	cp $^ $(POWER_LIB_DIR)/
	@cd $(POWER_LIB_DIR) && sha256sum $(notdir $^) > $(notdir $@)

# Kept beside the views, since the Liberty check reads the typical one
views: | $(VIEW_POWER)

# Workload power at each corner, in a session of its own
$(VIEWS_POWER_DIR)/$(TOP)_%_power.txt: $(VIEWS)/$(TOP)_%.spef $(VIEWS_SOURCE) $(FINAL_STEM).def $(VIEWS_ACTIVITIES) \
    $(POWER_LIB_SUMS) $(VIEWS_FUNC_SDC) flow/views_power.tcl
	@mkdir -p $(VIEWS_POWER_DIR) $(VIEWS_LOGS)
	@netlist=$$(md5sum < $(FINAL_STEM).v | cut -c1-32); \
	grep -q "^$$netlist " $(VIEWS_ACTIVITY_LAYOUT) || { \
	  echo "FAIL  $@: $(VIEWS_ACTIVITY_$*) is the activity of another netlist than $(FINAL_STEM).v"; exit 1; }
	@echo "views $(notdir $@)"
	@start=$$(date +%s); \
	THREADS=$(VIEWS_THREADS) POWER_LIBS="$(POWER_LIBS_$*)" POWER_LIB_SUMS=$(POWER_LIB_SUMS) \
	  POWER_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" POWER_DEF=$(FINAL_STEM).def VIEWS_SPEF=$< VIEW_CORNER=$* \
	  VIEWS_FUNC_SDC="$(VIEWS_FUNC_SDC)" VIEWS_ACTIVITY=$(VIEWS_ACTIVITY_$*) VIEWS_ACTIVITY_SCOPE=$(VIEWS_ACTIVITY_SCOPE) \
	  STAGE_OUT=$@ timeout $(VIEWS_TIMEOUT_S) $(VIEWS_POWER_RUN) -log $(VIEWS_LOGS)/$(notdir $@).log flow/views_power.tcl \
	  > /dev/null || { tail -n 20 $(VIEWS_LOGS)/$(notdir $@).log; exit 1; }; \
	echo "$(notdir $@) $$(( $$(date +%s) - start )) s" >> $(VIEWS_LOGS)/runtimes.txt
	@grep '^POWER ' $(VIEWS_LOGS)/$(notdir $@).log

# Each corner in a session of its own, with its own libraries and parasitics
$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_%.spef $(VIEWS_POWER_DIR)/$(TOP)_%_power.txt $(VIEWS_SOURCE) $(VIEWS_MODEL_SDC) \
    flow/views_liberty.tcl flow/views_banner.tcl flow/parasitics.tcl flow/clock_arrival.tcl flow/half_cycle.tcl
	$(call views_session,flow/views_liberty.tcl,$@,VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_SPEF=$< VIEWS_LIBRARY=$(TOP)_$* VIEW_CORNER=$* \
	  VIEWS_POWER=$(VIEWS_POWER_DIR)/$(TOP)_$*_power.txt)
	@grep -E '^(LATENCY|HALF|PULSE|POWER) ' $(VIEWS_LOGS)/$(notdir $@).log

# The SDC states the mean register arrival as the Liberty views give it
$(VIEW_SDC): $(VIEWS)/$(TOP)_slow_1p08V_125C.spef $(VIEWS)/$(TOP)_fast_1p32V_m40C.spef $(VIEW_LIBS) $(VIEWS_SOURCE) $(VIEWS_FUNC_SDC) flow/views_sdc.tcl flow/views_banner.tcl flow/clock_arrival.tcl
	$(call views_session,flow/views_sdc.tcl,$@,VIEWS_LIBS_SLOW="$(VIEWS_LIBS_slow_1p08V_125C)" VIEWS_LIBS_FAST="$(VIEWS_LIBS_fast_1p32V_m40C)" \
	  VIEWS_SPEF_SLOW=$(VIEWS)/$(TOP)_slow_1p08V_125C.spef VIEWS_SPEF_FAST=$(VIEWS)/$(TOP)_fast_1p32V_m40C.spef VIEWS_FUNC_SDC="$(VIEWS_FUNC_SDC)" \
	  VIEWS_LIBERTY="$(VIEW_LIBS)")
	@grep '^LATENCY ' $(VIEWS_LOGS)/$(notdir $@).log

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# The text views and the manifest are copied into views/, and the checks
# then run on those copies and on copies with planted faults. Their verdicts
# are kept beside the views.
VIEWS_RECORD := $(COMMITTED)/$(TOP)_checks.txt
VIEWS_FAULTS := check-lef-fault check-pin-match-fault check-pin-map-fault check-liberty-fault

views-commit: $(VIEWS_TEXT)
	@mkdir -p $(COMMITTED) $(VIEWS_LOGS)
	cp $(VIEWS_TEXT) $(COMMITTED)/
	@$(MAKE) --no-print-directory check-views > $(VIEWS_LOGS)/check_views.txt 2>&1; \
	status=$$?; cat $(VIEWS_LOGS)/check_views.txt; test $$status -eq 0
	@$(MAKE) --no-print-directory $(VIEWS_FAULTS) > $(VIEWS_LOGS)/check_faults.txt 2>&1; \
	status=$$?; cat $(VIEWS_LOGS)/check_faults.txt; test $$status -eq 0
	@rule=$$(printf '=%.0s' $$(seq 76)); \
	{ echo "# $$rule"; \
	  echo "# $(notdir $(VIEWS_RECORD))  Verdicts of the checks on the views beside it"; \
	  echo "# $$rule"; \
	  echo "# Generated file: make views-commit writes it from the output of make"; \
	  echo "# check-views on the committed views, and of make $(VIEWS_FAULTS)"; \
	  echo "# on copies with planted faults, each of which must fail."; \
	  echo; \
	  echo "# Committed views"; \
	  grep -E '^(ok|miss|LIBERTY|PASS|FAIL) ' $(VIEWS_LOGS)/check_views.txt; \
	  echo; \
	  echo "# Planted faults"; \
	  grep -E '^(ok|miss|LIBERTY|PASS|FAIL) ' $(VIEWS_LOGS)/check_faults.txt; } > $(VIEWS_RECORD)
	@echo "views and their verdicts in $(COMMITTED)/"

check-views: check-lef check-pin-match check-pin-map check-liberty

# ----------------------------------------------------------------------------
# LEF abstract and pin match
# ----------------------------------------------------------------------------

# Both read the committed LEF and pin map against the final DEF, and print
# their verdict lines.
CHECK_LEF_FILE  ?= $(COMMITTED)/$(TOP).lef
CHECK_PINS_FILE ?= $(COMMITTED)/$(TOP)_pins.csv
CHECK_DEF_FILE  ?= $(FINAL_STEM).def

# Check script, log name, LEF, DEF
define views_check
	THREADS=$(VIEWS_THREADS) TOP=$(TOP) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
	  CHECK_LEF=$(3) CHECK_PINS=$(CHECK_PINS_FILE) CHECK_DEF=$(4) \
	  timeout $(VIEWS_TIMEOUT_S) $(VIEWS_RUN) -log $(VIEWS_LOGS)/$(2).log $(1) > /dev/null 2>&1; \
	status=$$?; grep -E '^(ok|miss|PASS|FAIL) ' $(VIEWS_LOGS)/$(2).log; \
	if [ $$status -eq 0 ] && tail -n 1 $(VIEWS_LOGS)/$(2).log | grep -q '^PASS '; then verdict=pass; else verdict=fail; fi
endef

check-lef: $(CHECK_LEF_FILE) $(CHECK_PINS_FILE) $(CHECK_DEF_FILE) flow/check_lef.tcl
	@mkdir -p $(VIEWS_LOGS)
	@$(call views_check,flow/check_lef.tcl,check_lef,$(CHECK_LEF_FILE),$(CHECK_DEF_FILE)); \
	if [ $$verdict = pass ]; then echo "PASS  check-lef"; else echo "FAIL  check-lef, see $(VIEWS_LOGS)/check_lef.log"; exit 1; fi

check-pin-match: $(CHECK_LEF_FILE) $(CHECK_DEF_FILE) flow/check_pin_match.tcl
	@mkdir -p $(VIEWS_LOGS)
	@$(call views_check,flow/check_pin_match.tcl,check_pin_match,$(CHECK_LEF_FILE),$(CHECK_DEF_FILE)); \
	if [ $$verdict = pass ]; then echo "PASS  check-pin-match"; else echo "FAIL  check-pin-match, see $(VIEWS_LOGS)/check_pin_match.log"; exit 1; fi

# The LEF check must catch a copy with a north pin on Metal5, no Metal2
# obstruction, a TopMetal2 shape, VSS used as a signal, a Metal3
# obstruction along the west pins and a clk pin grown over the southwest
# corner of the block, each by its own verdict.
LEF_FAULT := $(VIEWS_WORK)/lef_fault

check-lef-fault: $(CHECK_LEF_FILE) $(CHECK_PINS_FILE) $(CHECK_DEF_FILE) flow/check_lef.tcl
	@mkdir -p $(LEF_FAULT) $(VIEWS_LOGS)
	@sed -e '/^  PIN sync_out\[3\]$$/,/^  END sync_out\[3\]$$/s/^      LAYER Metal4 ;$$/      LAYER Metal5 ;/' \
	     -e '/^  OBS$$/,/^  END$$/{/^    LAYER Metal2 ;$$/{N;d}}' \
	     -e '/^  OBS$$/a\    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;' \
	     -e '/^  OBS$$/a\    LAYER Metal3 ;\n     RECT  0 0 0.5 10000 ;' \
	     -e '/^  PIN VSS$$/,/^  END VSS$$/s/USE GROUND ;/USE SIGNAL ;/' \
	     -e '/^  PIN clk$$/,/^  END clk$$/s/^        RECT  0 .* ;$$/        RECT  0 0 200 200 ;/' \
	     $(CHECK_LEF_FILE) > $(LEF_FAULT)/$(TOP).lef
	@$(call views_check,flow/check_lef.tcl,check_lef_fault,$(LEF_FAULT)/$(TOP).lef,$(CHECK_DEF_FILE)); \
	caught=0; \
	for name in pin_map pin_layers obstructions top_layer supply_pins pin_access clearances; do \
	  if grep -q "^miss  $$name:" $(VIEWS_LOGS)/check_lef_fault.log; then caught=$$((caught + 1)); \
	  else echo "not caught: $$name"; fi; \
	done; \
	if [ $$verdict = fail ] && [ $$caught -eq 7 ]; then echo "PASS  check-lef-fault: the faulty LEF fails 7 of 7 planted verdicts"; \
	else echo "FAIL  check-lef-fault: the faulty LEF was not caught in full"; exit 1; fi

# The pin-match check must catch a north pin moved by one Metal4 track in
# the LEF, and a south pin moved in a copy of the DEF.
PIN_FAULT := $(VIEWS_WORK)/pin_fault

check-pin-match-fault: $(CHECK_LEF_FILE) $(CHECK_DEF_FILE) flow/check_pin_match.tcl
	@mkdir -p $(PIN_FAULT) $(VIEWS_LOGS)
	@awk '/^  PIN scan_out\[7\]$$/ { moved = 1 } \
	  moved && /^ +RECT / { $$2 += 0.48; $$4 += 0.48; $$0 = "        " $$0; moved = 0 } { print }' \
	  $(CHECK_LEF_FILE) > $(PIN_FAULT)/$(TOP).lef
	@awk '/^ +- sync_in\[5\] / { moved = 1 } \
	  moved && /^ +\+ FIXED \( / { $$4 += 480; $$0 = "        " $$0; moved = 0 } { print }' \
	  $(CHECK_DEF_FILE) > $(PIN_FAULT)/$(TOP).def
	@if cmp -s $(CHECK_LEF_FILE) $(PIN_FAULT)/$(TOP).lef || cmp -s $(CHECK_DEF_FILE) $(PIN_FAULT)/$(TOP).def; then \
	  echo "FAIL  check-pin-match-fault: no pin was moved"; exit 1; fi
	@$(call views_check,flow/check_pin_match.tcl,check_pin_match_fault,$(PIN_FAULT)/$(TOP).lef,$(PIN_FAULT)/$(TOP).def); \
	if [ $$verdict = fail ] \
	    && grep -q '^miss  lef_pairs: .*scan_out\[7\]' $(VIEWS_LOGS)/check_pin_match_fault.log \
	    && grep -q '^miss  def_pairs: .*sync_in\[5\]' $(VIEWS_LOGS)/check_pin_match_fault.log; then \
	  echo "PASS  check-pin-match-fault: both moved pins fail"; \
	else echo "FAIL  check-pin-match-fault: a moved pin was not caught"; exit 1; fi

# ----------------------------------------------------------------------------
# Pin map
# ----------------------------------------------------------------------------

# Every signal pin of the committed LEF and pin map and of the final DEF
# stands exactly as in the committed pin map, on its layer.
PIN_MAP := flow/pin_map.csv

check-pin-map: $(PIN_MAP) $(CHECK_LEF_FILE) $(CHECK_PINS_FILE) $(CHECK_DEF_FILE) scripts/check_pin_map.py
	@python3 scripts/check_pin_map.py --map $(PIN_MAP) --lef $(CHECK_LEF_FILE) --def $(CHECK_DEF_FILE) --csv $(CHECK_PINS_FILE)

# The check must catch a west pin moved by one Metal3 track in a copy of
# the LEF, and an east pin put on Metal5 in a copy of the DEF.
PIN_MAP_FAULT := $(VIEWS_WORK)/pin_map_fault

check-pin-map-fault: $(PIN_MAP) $(CHECK_LEF_FILE) $(CHECK_DEF_FILE) scripts/check_pin_map.py
	@mkdir -p $(PIN_MAP_FAULT)
	@awk '/^  PIN fe_valid$$/ { moved = 1 } \
	  moved && /^ +RECT / { $$3 += 0.42; $$5 += 0.42; $$0 = "        " $$0; moved = 0 } { print }' \
	  $(CHECK_LEF_FILE) > $(PIN_MAP_FAULT)/$(TOP).lef
	@awk '/^ +- pready / { moved = 1 } \
	  moved && /\+ LAYER Metal3 / { sub(/LAYER Metal3/, "LAYER Metal5"); moved = 0 } { print }' \
	  $(CHECK_DEF_FILE) > $(PIN_MAP_FAULT)/$(TOP).def
	@if cmp -s $(CHECK_LEF_FILE) $(PIN_MAP_FAULT)/$(TOP).lef || cmp -s $(CHECK_DEF_FILE) $(PIN_MAP_FAULT)/$(TOP).def; then \
	  echo "FAIL  check-pin-map-fault: no pin was changed"; exit 1; fi
	@python3 scripts/check_pin_map.py --map $(PIN_MAP) --lef $(PIN_MAP_FAULT)/$(TOP).lef --def $(PIN_MAP_FAULT)/$(TOP).def \
	  > $(PIN_MAP_FAULT)/check.txt; status=$$?; cat $(PIN_MAP_FAULT)/check.txt; \
	if [ $$status -ne 0 ] && grep -q '^miss  lef .*fe_valid at ' $(PIN_MAP_FAULT)/check.txt \
	    && grep -q '^miss  def .*pready on Metal5' $(PIN_MAP_FAULT)/check.txt; then \
	  echo "PASS  check-pin-map-fault: the moved pin and the pin on another layer fail"; \
	else echo "FAIL  check-pin-map-fault: a changed pin was not caught"; exit 1; fi

# ----------------------------------------------------------------------------
# Liberty against flat routed timing
# ----------------------------------------------------------------------------

# Limits of the specification on every arc of the models
LIBERTY_TOLERANCE_PCT := 5
LIBERTY_TOLERANCE_NS  := 0.1

LIBERTY_CHECK  := $(VIEWS)/check_liberty
LIBERTY_MODELS ?= $(COMMITTED)

# Each model's power at the clocks' rates must meet the timed workload's
# figure for the same layout at its corner within 1 %, since both come from
# the same engine, library and activity. At the typical corner the
# zero-delay figure of the same report must meet sign-off's within 1 %,
# which reads the same zero-delay activity. Both reports name the layout by
# its DEF checksum, and without a report of this layout the check fails.
LIBERTY_SIGNOFF_REPORT ?= build/signoff/$(TOP)/report.json
LIBERTY_TIMED_REPORT   ?= $(VIEWS_TIMED)/timed.rpt
LIBERTY_POWER_PCT      := 1

$(LIBERTY_CHECK)/%_flat.txt: $(VIEWS)/$(TOP)_%.spef $(VIEWS_SOURCE) $(VIEWS_MODEL_SDC) flow/check_liberty.tcl flow/half_cycle.tcl
	@mkdir -p $(LIBERTY_CHECK)
	$(call views_session,flow/check_liberty.tcl,$@,LIBERTY_SIDE=flat LIBERTY_CORNER=$* LIBERTY_LIBS="$(VIEWS_LIBS_$*)" \
	  LIBERTY_SPEF=$< LIBERTY_WORK=$(LIBERTY_CHECK))

# The model side of one corner: corner, Liberty under test, folder, and
# the sign-off and timed reports if others than the build's
define liberty_compare
	THREADS=$(VIEWS_THREADS) TOP=$(TOP) LIBERTY_SIDE=model LIBERTY_CORNER=$(1) LIBERTY_LIBS= LIBERTY_MODEL=$(2) \
	  LIBERTY_FLAT=$(LIBERTY_CHECK)/$(1)_flat.txt LIBERTY_WORK=$(3) \
	  LIBERTY_TOLERANCE_PCT=$(LIBERTY_TOLERANCE_PCT) LIBERTY_TOLERANCE_NS=$(LIBERTY_TOLERANCE_NS) \
	  LIBERTY_SIGNOFF_REPORT=$(or $(4),$(LIBERTY_SIGNOFF_REPORT)) LIBERTY_TIMED_REPORT=$(or $(5),$(LIBERTY_TIMED_REPORT)) \
	  LIBERTY_LAYOUT_DEF=$(FINAL_STEM).def \
	  LIBERTY_POWER_PCT=$(LIBERTY_POWER_PCT) \
	  timeout $(VIEWS_TIMEOUT_S) $(VIEWS_RUN) -log $(3)/$(1)_model.log flow/check_liberty.tcl > /dev/null 2>&1
endef

# OpenSTA's reader is stricter than the router's about the power tables, so
# each model is read there too, and any warning fails. Arguments: corner,
# Liberty under test, folder
LIBERTY_READ_RUN ?= sta -no_splash -exit

define liberty_read
	echo "read_liberty $(2)" > $(3)/$(1)_read.tcl; \
	if timeout $(VIEWS_TIMEOUT_S) $(LIBERTY_READ_RUN) $(3)/$(1)_read.tcl > $(3)/$(1)_read.log 2>&1 \
	    && ! grep -qiE 'warning|error' $(3)/$(1)_read.log; then \
	  echo "LIBERTY $(1) read by OpenSTA without a warning"; \
	else \
	  grep -iE 'warning|error' $(3)/$(1)_read.log | head -n 5; \
	  echo "FAIL  check-liberty $(1): OpenSTA did not read the model cleanly, see $(3)/$(1)_read.log"; false; \
	fi
endef

check-liberty: $(VIEW_CORNERS:%=$(LIBERTY_MODELS)/$(TOP)_%.lib) $(VIEW_CORNERS:%=$(LIBERTY_CHECK)/%_flat.txt)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  $(call liberty_read,$${corner},$(LIBERTY_MODELS)/$(TOP)_$${corner}.lib,$(LIBERTY_CHECK)) || status=1; \
	  $(call liberty_compare,$${corner},$(LIBERTY_MODELS)/$(TOP)_$${corner}.lib,$(LIBERTY_CHECK)) || status=1; \
	  grep -E '^(LIBERTY \S+ (arcs|left out|worst|power|miss)|PASS |FAIL )' $(LIBERTY_CHECK)/$${corner}_model.log \
	    || { echo "FAIL  check-liberty $$corner: no verdict, see $(LIBERTY_CHECK)/$${corner}_model.log"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS  check-liberty"; else echo "FAIL  check-liberty"; fi; exit $$status

# The check must catch a model whose clock-to-output arcs of dm_sync are a
# quarter too slow at the typical corner, whose latest clk tree path is a
# tenth too long there, and whose least clk high pulse is a quarter short.
LIBERTY_FAULT := $(VIEWS_WORK)/liberty_fault

check-liberty-fault: $(LIBERTY_MODELS)/$(TOP)_typ_1p20V_25C.lib $(LIBERTY_CHECK)/typ_1p20V_25C_flat.txt check-liberty-power-fault
	@mkdir -p $(LIBERTY_FAULT)
	@awk '/^    (pin|bus)\(/ { skewed = ($$0 ~ /pin\("dm_sync"\)/); clock = ($$0 ~ /pin\("clk"\)/); tree = 0; pulse = 0; high = 0 } \
	  /^ *timing\(\) *\{/ { tree = 0; pulse = 0; high = 0 } \
	  clock && /timing_type : max_clock_tree_path;/ { tree = 1 } \
	  clock && /timing_type : min_pulse_width;/ { pulse = 1 } \
	  pulse && /_constraint\(/ { high = ($$0 ~ /rise_constraint\(/) } \
	  (skewed || tree || high) && /values\(/ { factor = skewed ? 1.25 : (tree ? 1.10 : 0.75); line = $$0; out = ""; \
	    while (match(line, /-?[0-9]+\.[0-9]+(e-?[0-9]+)?/)) { \
	      out = out substr(line, 1, RSTART - 1) sprintf("%.5f", factor * substr(line, RSTART, RLENGTH)); \
	      line = substr(line, RSTART + RLENGTH) } \
	    $$0 = out line } { print }' $< > $(LIBERTY_FAULT)/$(TOP)_typ_1p20V_25C.lib
	@if cmp -s $< $(LIBERTY_FAULT)/$(TOP)_typ_1p20V_25C.lib; then echo "FAIL  check-liberty-fault: no arc was skewed"; exit 1; fi
	@$(call liberty_compare,typ_1p20V_25C,$(LIBERTY_FAULT)/$(TOP)_typ_1p20V_25C.lib,$(LIBERTY_FAULT)); \
	status=$$?; grep -E '^(LIBERTY .* (worst|miss) |PASS |FAIL )' $(LIBERTY_FAULT)/typ_1p20V_25C_model.log; \
	if [ $$status -ne 0 ] && grep -q '^LIBERTY .* miss dm_sync late' $(LIBERTY_FAULT)/typ_1p20V_25C_model.log \
	    && grep -q '^LIBERTY .* miss clk tree_max' $(LIBERTY_FAULT)/typ_1p20V_25C_model.log \
	    && grep -q '^LIBERTY .* miss clk pulse rise' $(LIBERTY_FAULT)/typ_1p20V_25C_model.log; then \
	  echo "PASS  check-liberty-fault: the skewed model fails on all three planted arcs"; \
	else \
	  echo "FAIL  check-liberty-fault: the skewed model was not caught"; exit 1; \
	fi

# The check must catch a typical model whose clk energy per cycle is a
# quarter high, one whose fe_valid pin has lost its related_power_pin, and
# the true model against a sign-off report of another layout (its DEF
# checksum changed) or against none, and against a timed report of another
# layout or against none, each by its own verdict.
LIBERTY_POWER_FAULT  := $(VIEWS_WORK)/liberty_power_fault
LIBERTY_POWER_FAULTS := energy related layout missing timed_layout timed_missing

check-liberty-power-fault: $(LIBERTY_MODELS)/$(TOP)_typ_1p20V_25C.lib $(LIBERTY_CHECK)/typ_1p20V_25C_flat.txt
	@mkdir -p $(LIBERTY_POWER_FAULTS:%=$(LIBERTY_POWER_FAULT)/%)
	@awk '/^ *(pin|bus)\(/ { clock = ($$0 ~ /pin\("clk"\)/); rise = 0 } \
	  clock && /^ *rise_power\(/ { rise = 1 } \
	  rise && /values\(/ { match($$0, /[0-9.]+/); \
	    $$0 = substr($$0, 1, RSTART - 1) sprintf("%.6f", 1.25 * substr($$0, RSTART, RLENGTH)) substr($$0, RSTART + RLENGTH); rise = 0 } \
	  { print }' $< > $(LIBERTY_POWER_FAULT)/energy/$(TOP)_typ_1p20V_25C.lib
	@sed '/^ *pin("fe_valid") {$$/,/^ *direction :/{/related_power_pin/d}' $< > $(LIBERTY_POWER_FAULT)/related/$(TOP)_typ_1p20V_25C.lib
	@for fault in energy related; do \
	  if cmp -s $< $(LIBERTY_POWER_FAULT)/$$fault/$(TOP)_typ_1p20V_25C.lib; then \
	    echo "FAIL  check-liberty-power-fault: the $$fault fault was not planted"; exit 1; fi; \
	done
	@for fault in layout missing timed_layout timed_missing; do cp $< $(LIBERTY_POWER_FAULT)/$$fault/; done
	@rm -f $(LIBERTY_POWER_FAULT)/missing/report.json $(LIBERTY_POWER_FAULT)/timed_missing/timed.rpt
	@sed 's/^LAYOUT def sha256 [0-9a-f]* /LAYOUT def sha256 '$$(printf '0%.0s' $$(seq 64))' /' $(LIBERTY_TIMED_REPORT) \
	  > $(LIBERTY_POWER_FAULT)/timed_layout/timed.rpt
	@if cmp -s $(LIBERTY_TIMED_REPORT) $(LIBERTY_POWER_FAULT)/timed_layout/timed.rpt; then \
	  echo "FAIL  check-liberty-power-fault: the timed_layout fault was not planted"; exit 1; fi
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["inputs"] = {name: "0" * 64 if name.endswith(".def") else value for name, value in report["inputs"].items()}; \
	  json.dump(report, open(sys.argv[2], "w"), indent=1)' $(LIBERTY_SIGNOFF_REPORT) $(LIBERTY_POWER_FAULT)/layout/report.json \
	  || { echo "FAIL  check-liberty-power-fault: no sign-off report $(LIBERTY_SIGNOFF_REPORT) to plant another layout in"; exit 1; }
	@status=0; \
	for fault in $(LIBERTY_POWER_FAULTS); do \
	  case $$fault in layout|missing) report=$(LIBERTY_POWER_FAULT)/$$fault/report.json ;; *) report=$(LIBERTY_SIGNOFF_REPORT) ;; esac; \
	  case $$fault in timed_*) timed=$(LIBERTY_POWER_FAULT)/$$fault/timed.rpt ;; *) timed=$(LIBERTY_TIMED_REPORT) ;; esac; \
	  $(call liberty_compare,typ_1p20V_25C,$(LIBERTY_POWER_FAULT)/$${fault}/$(TOP)_typ_1p20V_25C.lib,$(LIBERTY_POWER_FAULT)/$${fault},$$report,$$timed); \
	  result=$$?; log=$(LIBERTY_POWER_FAULT)/$$fault/typ_1p20V_25C_model.log; \
	  grep -E '^(LIBERTY \S+ (power|miss) |PASS |FAIL )' $$log; \
	  case $$fault in \
	    energy)  pattern='^LIBERTY .* miss power: model .* outside' ;; \
	    related) pattern='^LIBERTY .* miss power: pins without related_power_pin VDD and related_ground_pin VSS (1): fe_valid$$' ;; \
	    layout)  pattern='^LIBERTY .* miss power: no sign-off figure of this layout: .* is of another layout' ;; \
	    missing) pattern='^LIBERTY .* miss power: no sign-off figure of this layout: no sign-off report' ;; \
	    timed_layout)  pattern='^LIBERTY .* miss power: no timed figure of this layout: .* is of another layout' ;; \
	    timed_missing) pattern='^LIBERTY .* miss power: no timed figure of this layout: no timed report' ;; \
	  esac; \
	  if [ $$result -ne 0 ] && grep -q "$$pattern" $$log; then echo "ok    $$fault fault caught"; \
	  else echo "miss  $$fault fault not caught"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS  check-liberty-power-fault: all $(words $(LIBERTY_POWER_FAULTS)) power faults fail"; \
	else echo "FAIL  check-liberty-power-fault: a power fault was not caught"; exit 1; fi
