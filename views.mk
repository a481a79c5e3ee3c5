# ============================================================================
# views.mk  Hand-off views of the macro and their Liberty check
# ============================================================================

ifeq ($(origin LAYOUT_TOOL),undefined)
include tools/tools.mk
endif
include tools/views_run.mk

TOP          ?= itabirite_rdc
BUILD        ?= build/flow
KIT_REF      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# The final database, with its netlist and GDS beside it under the same stem
FINAL_DB   ?= $(BUILD)/7_eco.odb
FINAL_STEM  = $(basename $(FINAL_DB))

VIEWS       := build/views
VIEWS_WORK  := build/views_scratch
VIEWS_LOGS  := $(VIEWS)/logs

# The views and their check keep to four threads and a bounded run time
VIEWS_THREADS   := 4
VIEWS_TIMEOUT_S ?= 900

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

VIEWS_LIBS_slow_1p08V_125C := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                              $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
VIEWS_LIBS_typ_1p20V_25C   := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                              $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
# The kit's fast SRAM view is at -55 C, the nearest to the cells' -40 C
VIEWS_LIBS_fast_1p32V_m40C := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                              $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

# The platform's extraction rules are nominal. Sign-off takes the slow
# corner at their capacitance times 1.12 and the fast one times 0.88, which
# the SPEF files carry in their capacitance unit.
VIEWS_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_CAP_slow_1p08V_125C := 1.12
VIEWS_CAP_typ_1p20V_25C   := 1
VIEWS_CAP_fast_1p32V_m40C := 0.88

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

VIEW_LEF     := $(VIEWS)/$(TOP).lef
VIEW_GDS     := $(VIEWS)/$(TOP).gds
VIEW_NETLIST := $(VIEWS)/$(TOP).v
VIEW_SDC     := $(VIEWS)/$(TOP).sdc
VIEW_PINS    := $(VIEWS)/$(TOP)_pins.csv
VIEW_LIBS    := $(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.lib)
VIEW_SPEFS   := $(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.spef)

VIEWS_FUNC_SDC  := constraints/func.sdc constraints/interfaces.sdc constraints/paths.sdc constraints/scan.sdc
VIEWS_MODEL_SDC := constraints/views.sdc $(VIEWS_FUNC_SDC)

# A session of the layout tool on the final database; its log goes to
# logs/ and its run time to logs/runtimes.txt.
define views_session
	@echo "views $(notdir $(2))"
	@mkdir -p $(VIEWS) $(VIEWS_WORK) $(VIEWS_LOGS)
	@start=$$(date +%s); \
	THREADS=$(VIEWS_THREADS) TOP=$(TOP) STAGE_IN=$(FINAL_DB) STAGE_OUT=$(2) $(3) \
	  timeout $(VIEWS_TIMEOUT_S) $(VIEWS_RUN) -log $(VIEWS_LOGS)/$(notdir $(2)).log $(1) > /dev/null \
	  || { tail -n 20 $(VIEWS_LOGS)/$(notdir $(2)).log; exit 1; }; \
	echo "$(notdir $(2)) $$(( $$(date +%s) - start )) s" >> $(VIEWS_LOGS)/runtimes.txt
endef

.PHONY: views check-liberty check-liberty-fault FORCE

# One session at a time, so the views keep to their thread count
.NOTPARALLEL: views check-liberty check-liberty-fault

# The stamp holds the final database's name and checksum, and is rewritten
# only when they change, so the views follow a database given by name too.
VIEWS_SOURCE := $(VIEWS)/final_db.stamp

$(VIEWS_SOURCE): $(FINAL_DB) FORCE
	@mkdir -p $(VIEWS)
	@md5sum $(FINAL_DB) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

views: $(VIEW_LEF) $(VIEW_GDS) $(VIEW_NETLIST) $(VIEW_SDC) $(VIEW_PINS) $(VIEW_LIBS) $(VIEW_SPEFS)
	@echo "views of $(FINAL_DB) in $(VIEWS):"
	@cd $(VIEWS) && ls -1 $(notdir $^) | sed 's/^/  /'

$(VIEW_LEF): $(VIEWS_SOURCE) flow/views_abstract.tcl
	$(call views_session,flow/views_abstract.tcl,$@)

$(VIEW_PINS): $(VIEWS_SOURCE) flow/views_pins.tcl
	$(call views_session,flow/views_pins.tcl,$@)
	@grep '^PINS ' $(VIEWS_LOGS)/$(notdir $@).log

$(VIEW_GDS): $(VIEWS_SOURCE) $(FINAL_STEM).gds
	@mkdir -p $(VIEWS)
	cp $(FINAL_STEM).gds $@

$(VIEW_NETLIST): $(VIEWS_SOURCE)
	@mkdir -p $(VIEWS)
	cp $(FINAL_STEM).v $@

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

$(VIEWS_WORK)/$(TOP)_nominal.spef: $(VIEWS_SOURCE) flow/views_extract.tcl
	$(call views_session,flow/views_extract.tcl,$@,VIEWS_RULES=$(VIEWS_RULES))

$(VIEWS)/$(TOP)_%.spef: $(VIEWS_WORK)/$(TOP)_nominal.spef
	@grep -m 1 -qx '\*C_UNIT 1 PF' $< || { echo "FAIL  views: $< has no line *C_UNIT 1 PF to scale"; exit 1; }
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(VIEWS_CAP_$*) PF/' $< > $@

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# Each corner in a session of its own, with its own libraries and parasitics
$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_%.spef $(VIEWS_SOURCE) $(VIEWS_MODEL_SDC) flow/views_liberty.tcl
	$(call views_session,flow/views_liberty.tcl,$@,VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_SPEF=$< VIEWS_LIBRARY=$(TOP)_$*)

$(VIEW_SDC): $(VIEWS)/$(TOP)_slow_1p08V_125C.spef $(VIEWS)/$(TOP)_fast_1p32V_m40C.spef $(VIEWS_SOURCE) $(VIEWS_FUNC_SDC) flow/views_sdc.tcl
	$(call views_session,flow/views_sdc.tcl,$@,VIEWS_LIBS_SLOW="$(VIEWS_LIBS_slow_1p08V_125C)" VIEWS_LIBS_FAST="$(VIEWS_LIBS_fast_1p32V_m40C)" \
	  VIEWS_SPEF_SLOW=$(VIEWS)/$(TOP)_slow_1p08V_125C.spef VIEWS_SPEF_FAST=$(VIEWS)/$(TOP)_fast_1p32V_m40C.spef VIEWS_FUNC_SDC="$(VIEWS_FUNC_SDC)")

# ----------------------------------------------------------------------------
# Liberty against flat routed timing
# ----------------------------------------------------------------------------

# Limits of the specification on every arc of the models
LIBERTY_TOLERANCE_PCT := 5
LIBERTY_TOLERANCE_NS  := 0.1

LIBERTY_CHECK := $(VIEWS)/check_liberty

$(LIBERTY_CHECK)/%_flat.txt: $(VIEWS)/$(TOP)_%.spef $(VIEWS_SOURCE) $(VIEWS_MODEL_SDC) flow/check_liberty.tcl
	@mkdir -p $(LIBERTY_CHECK)
	$(call views_session,flow/check_liberty.tcl,$@,LIBERTY_SIDE=flat LIBERTY_CORNER=$* LIBERTY_LIBS="$(VIEWS_LIBS_$*)" \
	  LIBERTY_SPEF=$< LIBERTY_WORK=$(LIBERTY_CHECK))

# The model side of one corner: corner, Liberty under test, folder
define liberty_compare
	THREADS=$(VIEWS_THREADS) TOP=$(TOP) LIBERTY_SIDE=model LIBERTY_CORNER=$(1) LIBERTY_LIBS= LIBERTY_MODEL=$(2) \
	  LIBERTY_FLAT=$(LIBERTY_CHECK)/$(1)_flat.txt LIBERTY_WORK=$(3) \
	  LIBERTY_TOLERANCE_PCT=$(LIBERTY_TOLERANCE_PCT) LIBERTY_TOLERANCE_NS=$(LIBERTY_TOLERANCE_NS) \
	  timeout $(VIEWS_TIMEOUT_S) $(VIEWS_RUN) -log $(3)/$(1)_model.log flow/check_liberty.tcl > /dev/null 2>&1
endef

check-liberty: $(VIEW_LIBS) $(VIEW_CORNERS:%=$(LIBERTY_CHECK)/%_flat.txt)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  $(call liberty_compare,$${corner},$(VIEWS)/$(TOP)_$${corner}.lib,$(LIBERTY_CHECK)) || status=1; \
	  grep -E '^(LIBERTY .* (worst|miss) |PASS |FAIL )' $(LIBERTY_CHECK)/$${corner}_model.log \
	    || { echo "FAIL  check-liberty $$corner: no verdict, see $(LIBERTY_CHECK)/$${corner}_model.log"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS  check-liberty"; else echo "FAIL  check-liberty"; fi; exit $$status

# The check must catch a model whose clock-to-output arcs of dm_sync are a
# quarter too slow at the typical corner.
LIBERTY_FAULT := $(VIEWS_WORK)/liberty_fault

check-liberty-fault: $(VIEWS)/$(TOP)_typ_1p20V_25C.lib $(LIBERTY_CHECK)/typ_1p20V_25C_flat.txt
	@mkdir -p $(LIBERTY_FAULT)
	@awk '/^    (pin|bus)\(/ { skewed = ($$0 ~ /pin\("dm_sync"\)/) } \
	  skewed && /values\(/ { line = $$0; out = ""; \
	    while (match(line, /-?[0-9]+\.[0-9]+(e-?[0-9]+)?/)) { \
	      out = out substr(line, 1, RSTART - 1) sprintf("%.5f", 1.25 * substr(line, RSTART, RLENGTH)); \
	      line = substr(line, RSTART + RLENGTH) } \
	    $$0 = out line } { print }' $< > $(LIBERTY_FAULT)/$(TOP)_typ_1p20V_25C.lib
	@if cmp -s $< $(LIBERTY_FAULT)/$(TOP)_typ_1p20V_25C.lib; then echo "FAIL  check-liberty-fault: no arc was skewed"; exit 1; fi
	@$(call liberty_compare,typ_1p20V_25C,$(LIBERTY_FAULT)/$(TOP)_typ_1p20V_25C.lib,$(LIBERTY_FAULT)); \
	status=$$?; grep -E '^(LIBERTY .* (worst|miss) |PASS |FAIL )' $(LIBERTY_FAULT)/typ_1p20V_25C_model.log; \
	if [ $$status -ne 0 ] && grep -q '^LIBERTY .* miss dm_sync late' $(LIBERTY_FAULT)/typ_1p20V_25C_model.log; then \
	  echo "PASS  check-liberty-fault: the skewed model fails"; \
	else \
	  echo "FAIL  check-liberty-fault: the skewed model was not caught"; exit 1; \
	fi
