# ============================================================================
# stack.mk  Two abutted instances: timing, models and scan shift
# ============================================================================

ifeq ($(origin LAYOUT_TOOL),undefined)
include tools/tools.mk
endif
include tools/stack_runs.mk

TOP          ?= itabirite_rdc
BUILD        ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SCAN_CHAINS  ?= $(BUILD)/scan_chains.txt

STACK           := build/stack
STACK_TOP       := $(TOP)_pair
STACK_THREADS   := 3
STACK_TIMEOUT_S ?= 900

# ----------------------------------------------------------------------------
# Database and views under analysis
# ----------------------------------------------------------------------------

STACK_NETLIST    ?= $(BUILD)/7_eco.v
STACK_LAYOUT     ?= $(BUILD)/7_eco.def
STACK_CHAINS     ?= $(SCAN_CHAINS)

# The pair is timed on the SPEF files that sign-off extracted from the same
# layout and read, so the stack runs after sign-off. Its report must name
# the layout's DEF by checksum.
STACK_SIGNOFF    ?= build/signoff/$(TOP)
STACK_SPEF_slow  ?= $(STACK_SIGNOFF)/parasitics/slow_1p08V_125C.spef
STACK_SPEF_fast  ?= $(STACK_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

STACK_VIEWS      ?= build/views
STACK_MODEL_LEF  ?= $(STACK_VIEWS)/$(TOP).lef
STACK_MODEL_slow ?= $(STACK_VIEWS)/$(TOP)_slow_1p08V_125C.lib
STACK_MODEL_fast ?= $(STACK_VIEWS)/$(TOP)_fast_1p32V_m40C.lib

# ----------------------------------------------------------------------------
# Corners, modes and skews
# ----------------------------------------------------------------------------

# The platform's copies of the libraries, which sign-off reads. The fast
# SRAM view is at -55 C, the nearest to the cells' -40 C.
STACK_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
STACK_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

# The libraries that the views are written from, the same platform copies.
# The flat pair is timed with them too, to tell the model's error from the
# libraries'.
STACK_VIEW_LIBS_slow := $(STACK_LIBS_slow)
STACK_VIEW_LIBS_fast := $(STACK_LIBS_fast)

STACK_LEFS      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                   $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

STACK_CORNERS   := slow fast
STACK_MODES     := func shift
STACK_SDC_func  := constraints/func.sdc
STACK_SDC_shift := constraints/shift.sdc

# Test controls that switch while the mode's clocks run. The functional
# mode holds both low. Shift times scan_en as an input and holds it high
# between its changes while the other groups are timed.
STACK_SWITCHED_func  :=
STACK_SWITCHED_shift := scan_en test_mode
STACK_LEVELS_func    :=
STACK_LEVELS_shift   := scan_en 1

# The chip's launch windows at the lower instance's south pins, in ns after
# its mean register arrival (Itabirite-RDC Integration Notes, section 4).
# test_mode is timed as a change at the mean arrival.
STACK_WINDOWS := scan_en {0.0 6.4} test_mode {0.0 0.0}

# Coupling factors of each corner: sign-off's reading, and the crosstalk
# bound (Itabirite-RDC Read Channel, section 4.3), setup at the slow corner
# with every coupling counted twice and hold at the fast corner with none.
# The bound's sessions also write the delays of the timed shift simulation.
STACK_FACTORS_slow := 1 2
STACK_FACTORS_fast := 1 0
STACK_BOUND_slow   := 2
STACK_BOUND_fast   := 0

# Arrival of the upper instance's clocks against the lower's, in ns. Every
# binding check across the seam must keep the margin at up to the limit
# either way, the skew that the integration notes allow the chip. The wider
# skews are reported and judged by nothing. The shift simulation runs at the
# limit.
STACK_SKEW_LIMIT  ?= 0.60
STACK_MARGIN_NS   ?= 0.050
STACK_INFO_SKEWS  ?=
STACK_SKEWS       := $(sort $(foreach skew,$(STACK_SKEW_LIMIT) $(STACK_INFO_SKEWS),-$(skew) $(skew)))
STACK_SIM_SKEWS   ?= -$(STACK_SKEW_LIMIT) $(STACK_SKEW_LIMIT)

# Model against flat slack differences above this are explained in the run
# record
STACK_NOTE_NS   := 0.025

STACK_PAIR       ?= $(STACK)/$(STACK_TOP).v
STACK_EXTRACTION := $(STACK)/extraction.txt
STACK_CASES      := $(foreach corner,$(STACK_CORNERS),$(foreach mode,$(STACK_MODES),$(corner)_$(mode)))
STACK_FLAT       := $(foreach corner,$(STACK_CORNERS),$(foreach factor,$(STACK_FACTORS_$(corner)), \
                      $(STACK_MODES:%=$(STACK)/flat_$(corner)_x$(factor)_%.txt)))
STACK_MODEL      := $(STACK_CASES:%=$(STACK)/model_%.txt)
STACK_VIEW_LIBS  := $(STACK_CASES:%=$(STACK)/view_libs_%.txt)

.PHONY: stack stack-timing stack-timing-fault stack-scan stack-scan-fault stack-extraction stack-always

# One session at a time, so the runs keep to their thread count
.NOTPARALLEL: stack stack-timing stack-timing-fault stack-scan stack-scan-fault

stack: stack-timing stack-scan

# ----------------------------------------------------------------------------
# Pair netlist and the parasitics of the abutted nets
# ----------------------------------------------------------------------------

$(STACK_PAIR): $(STACK_NETLIST) scripts/stack_netlist.py
	@mkdir -p $(STACK)
	python3 scripts/stack_netlist.py --netlist $(STACK_NETLIST) --macro $(TOP) --top $(STACK_TOP) --out $@

# Checked on every run, so that a missing or foreign SPEF fails here with
# its reason, and rewritten only for another extraction
stack-always:

stack-extraction: $(STACK_EXTRACTION)

$(STACK_EXTRACTION): stack-always
	@mkdir -p $(STACK)
	@python3 scripts/stack_extraction.py --report $(STACK_SIGNOFF)/report.json --def $(STACK_LAYOUT) --top $(TOP) \
	  $(foreach corner,$(STACK_CORNERS),--spef $(corner)=$(STACK_SPEF_$(corner))) --out $@

# Arguments: corner, coupling factor
define stack_joined
$(STACK)/joined_$(1)_x$(2).spef: $(STACK_EXTRACTION) scripts/stack_spef.py
	python3 scripts/stack_spef.py --spef $(STACK_SPEF_$(1)) --lower u_lower --upper u_upper --design $(STACK_TOP) \
	  --coupling-factor $(2) --out $$@
endef

$(foreach corner,$(STACK_CORNERS),$(foreach factor,$(STACK_FACTORS_$(corner)),$(eval $(call stack_joined,$(corner),$(factor)))))

# ----------------------------------------------------------------------------
# Timing sessions, one corner, coupling factor and mode each
# ----------------------------------------------------------------------------

# Arguments: name, side, corner, mode, result file, environment of the side,
# coupling factor
define stack_session
	@echo "stack $(1) $(3) x$(7) $(4)"
	@THREADS=$(STACK_THREADS) STACK_NAME=$(1) STACK_SIDE=$(2) STACK_CORNER=$(3) STACK_MODE=$(4) STACK_FACTOR=$(7) \
	  STACK_MODE_SDC=$(STACK_SDC_$(4)) STACK_SWITCHED="$(STACK_SWITCHED_$(4))" \
	  STACK_LEVELS="$(STACK_LEVELS_$(4))" STACK_WINDOWS="$(STACK_WINDOWS)" \
	  STACK_SKEWS="$(STACK_SKEWS)" STACK_TOP=$(STACK_TOP) STACK_PAIR=$(STACK_PAIR) \
	  STACK_RESULTS=$(5).tmp STACK_PATHS=$(basename $(5))_paths.rpt STACK_SDF= \
	  STACK_MEANS=$(basename $(5))_means.txt \
	  STACK_SLEW_LIMIT=$(STACK_SLEW_LIMIT) $(6) \
	  timeout $(STACK_TIMEOUT_S) $(STACK_RUN) -log $(basename $(5)).log flow/stack_timing.tcl > /dev/null \
	  || { tail -n 20 $(basename $(5)).log; exit 1; }
	@mv $(5).tmp $(5)
endef

# The routed netlist at one corner. Arguments: corner, libraries, factor
define stack_flat
	STACK_LIBS="$(2)" STACK_LEFS="$(STACK_LEFS)" STACK_NETLIST=$(STACK_NETLIST) \
	STACK_SPEF=$(STACK_SPEF_$(1)) STACK_JOINED=$(STACK)/joined_$(1)_x$(3).spef
endef

# Arguments: corner, factor
define stack_factor
$(STACK)/flat_$(1)_x$(2)_%.txt: $(STACK_PAIR) $(STACK_NETLIST) $(STACK_EXTRACTION) $(STACK)/joined_$(1)_x$(2).spef \
    constraints/%.sdc flow/stack_timing.tcl
	$$(call stack_session,flat,flat,$(1),$$*,$$@,$$(call stack_flat,$(1),$(STACK_LIBS_$(1)),$(2)) \
	  $$(if $$(filter shift_$(STACK_BOUND_$(1)),$$*_$(2)),STACK_SDF=$(STACK)/flat_$(1)_shift.sdf),$(2))
endef

$(foreach corner,$(STACK_CORNERS),$(foreach factor,$(STACK_FACTORS_$(corner)),$(eval $(call stack_factor,$(corner),$(factor)))))

# The view sessions are at sign-off's factor, as the views are written.
define stack_corner
$(STACK)/view_libs_$(1)_%.txt: $(STACK_PAIR) $(STACK_NETLIST) $(STACK_EXTRACTION) $(STACK)/joined_$(1)_x1.spef \
    constraints/%.sdc flow/stack_timing.tcl
	$$(call stack_session,flat-view-libs,flat,$(1),$$*,$$@,$$(call stack_flat,$(1),$(STACK_VIEW_LIBS_$(1)),1),1)

# The model side takes the mean register arrival that the flat side measured.
$(STACK)/model_$(1)_%.txt: $(STACK_PAIR) $(STACK_MODEL_$(1)) $(STACK_MODEL_LEF) constraints/%.sdc flow/stack_timing.tcl \
    $(STACK)/flat_$(1)_x1_%.txt
	$$(call stack_session,model,model,$(1),$$*,$$@,STACK_LIBS="$(STACK_MODEL_$(1))" \
	  STACK_LEFS="$(firstword $(STACK_LEFS)) $(STACK_MODEL_LEF)" STACK_MEANS=$(STACK)/flat_$(1)_x1_$$*_means.txt,1)
endef

$(foreach corner,$(STACK_CORNERS),$(eval $(call stack_corner,$(corner))))

# The hierarchy divider of the written delays comes out escaped, and the
# simulator takes it for a part of the instance name.
$(STACK)/pair_slow.sdf: $(STACK)/flat_slow_x$(STACK_BOUND_slow)_shift.txt
$(STACK)/pair_fast.sdf: $(STACK)/flat_fast_x$(STACK_BOUND_fast)_shift.txt
$(STACK)/pair_%.sdf:
	sed 's#\\/#/#g' $(STACK)/flat_$*_shift.sdf > $@

# ----------------------------------------------------------------------------
# Verdict and model comparison
# ----------------------------------------------------------------------------

# Groups whose slack binds in each mode. The functional mode holds scan_en
# low, so the scan flops take their functional input and the chains carry
# nothing. Shift holds it high between its changes, so the sync bus carries
# nothing, and scan_en binds as a change at a shift edge. The chip changes
# test_mode only with the shift clocks stopped, and its slack for a change
# at a shift edge is reported alone.
STACK_BINDING := func:sync shift:scan,scan_en

# Arguments: flat, model and view results, report, skew limit, folder
STACK_COMPARE = python3 scripts/stack_compare.py --flat $(1) --model $(2) --view-libraries $(3) \
	$(STACK_BINDING:%=--binding %) --skew-limit $(5) --margin-ns $(STACK_MARGIN_NS) \
	--note-ns $(STACK_NOTE_NS) --extraction $(6)/extraction.txt --report $(4)

stack-timing: $(STACK_EXTRACTION) $(STACK_FLAT) $(STACK_MODEL) $(STACK_VIEW_LIBS)
	@$(call STACK_COMPARE,$(STACK_FLAT),$(STACK_MODEL),$(STACK_VIEW_LIBS),$(STACK)/stack_timing.rpt,$(STACK_SKEW_LIMIT),$(STACK))

# The verdict must fail where the upper clock arrives 1.0 ns late in the
# functional mode, beyond any skew that the sync bus constraints budget, and
# 25 ns late in shift, past the half period that the lock-up latches hold,
# and where every pin is held to a 0.05 ns slew, below the 0.089 ns that the
# joined nets reach at the fast corner. The extraction check must fail on a
# report of another layout and on a missing SPEF file.
STACK_FAULT      := $(STACK)/fault
STACK_SLEW_LIMIT ?=

STACK_FAULT_RUN = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) STACK_PAIR=$(STACK_PAIR) STACK_INFO_SKEWS=

stack-timing-fault: $(STACK_PAIR) $(STACK_EXTRACTION)
	@mkdir -p $(STACK_FAULT)
	$(STACK_FAULT_RUN) STACK=$(STACK_FAULT)/skew STACK_SKEW_LIMIT=1.0 $(STACK_FAULT)/skew/flat_fast_x$(STACK_BOUND_fast)_func.txt
	$(STACK_FAULT_RUN) STACK=$(STACK_FAULT)/shift STACK_SKEW_LIMIT=25 STACK_SLEW_LIMIT=0.05 \
	  $(STACK_FAULT)/shift/flat_fast_x$(STACK_BOUND_fast)_shift.txt
	@status=0; \
	if $(call STACK_COMPARE,$(STACK_FAULT)/skew/flat_fast_x$(STACK_BOUND_fast)_func.txt,,,$(STACK_FAULT)/skew/stack_timing.rpt,1.0,$(STACK_FAULT)/skew) \
	    > $(STACK_FAULT)/skew.log 2>&1; then \
	  echo "FAIL  stack-timing-fault: a 1.0 ns skew passed"; status=1; \
	elif grep -q '^STACK miss fast x$(STACK_BOUND_fast) func skew +1.00 sync hold: .* under the' $(STACK_FAULT)/skew/stack_timing.rpt; then \
	  grep '^STACK miss' $(STACK_FAULT)/skew/stack_timing.rpt; echo "PASS  stack-timing-fault: the 1.0 ns skew fails the margin"; \
	else \
	  cat $(STACK_FAULT)/skew.log; echo "FAIL  stack-timing-fault: no sync hold miss at 1.0 ns"; status=1; \
	fi; \
	if $(call STACK_COMPARE,$(STACK_FAULT)/shift/flat_fast_x$(STACK_BOUND_fast)_shift.txt,,,$(STACK_FAULT)/shift/stack_timing.rpt,25,$(STACK_FAULT)/shift) \
	    > $(STACK_FAULT)/shift.log 2>&1; then \
	  echo "FAIL  stack-timing-fault: a 25 ns skew passed"; status=1; \
	elif grep -q '^STACK miss fast x$(STACK_BOUND_fast) shift skew +25.00 scan hold' $(STACK_FAULT)/shift/stack_timing.rpt \
	    && grep -q '^STACK miss fast x$(STACK_BOUND_fast) shift: [0-9]* pins of the joined nets over' $(STACK_FAULT)/shift/stack_timing.rpt; then \
	  grep '^STACK miss' $(STACK_FAULT)/shift/stack_timing.rpt; echo "PASS  stack-timing-fault: the 25 ns skew and the 0.05 ns slew limit fail"; \
	else \
	  cat $(STACK_FAULT)/shift.log; echo "FAIL  stack-timing-fault: no scan hold or slew miss"; status=1; \
	fi; \
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["inputs"] = {key: ("0" * 64 if key.endswith("/7_eco.def") else value) for key, value in report["inputs"].items()}; \
	  json.dump(report, open(sys.argv[2], "w"))' $(STACK_SIGNOFF)/report.json $(STACK_FAULT)/report.json; \
	for case in "other layout:$(STACK_FAULT)/report.json:$(STACK_SPEF_fast):belongs to another layout" \
	    "missing SPEF:$(STACK_SIGNOFF)/report.json:$(STACK_FAULT)/none.spef:no sign-off extraction"; do \
	  name=$${case%%:*}; rest=$${case#*:}; report=$${rest%%:*}; rest=$${rest#*:}; spef=$${rest%%:*}; expected=$${rest#*:}; \
	  if python3 scripts/stack_extraction.py --report $$report --def $(STACK_LAYOUT) --top $(TOP) \
	      --spef slow=$(STACK_SPEF_slow) --spef fast=$$spef --out $(STACK_FAULT)/extraction.txt > $(STACK_FAULT)/extraction.log 2>&1; then \
	    echo "FAIL  stack-timing-fault: the extraction check passed with $$name"; status=1; \
	  elif grep -q "$$expected" $(STACK_FAULT)/extraction.log; then \
	    cat $(STACK_FAULT)/extraction.log; echo "PASS  stack-timing-fault: the extraction check fails with $$name"; \
	  else \
	    cat $(STACK_FAULT)/extraction.log; echo "FAIL  stack-timing-fault: the extraction check failed for another reason"; status=1; \
	  fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Shift simulation through both instances
# ----------------------------------------------------------------------------

STACK_BENCH := $(STACK)/stack_scan_tb.sv

# Corners of the timed runs, each with the delays of its own analysis side
STACK_SIM_CORNERS := slow:max fast:min

$(STACK_BENCH): $(STACK_CHAINS) $(STACK_NETLIST) $(STACK_PAIR) scripts/stack_scan_bench.py scripts/scan_bench.py
	python3 scripts/stack_scan_bench.py --chains $(STACK_CHAINS) --netlist $(STACK_NETLIST) \
	  --pair $(STACK_PAIR) --top $(STACK_TOP) --bench $@ --period-ns 40

# One run: log name, plusargs, delay options; it passes on the bench's own
# verdict and the simulator's exit code.
define stack_scan_run
	timeout $(STACK_TIMEOUT_S) $(call STACK_SCAN_SIM,$(STACK_NETLIST),$(STACK_PAIR),$(STACK_BENCH),$(2) $(3)) \
	  > $(STACK)/$(1).log 2>&1 && grep -qx 'STACK SCAN PASS' $(STACK)/$(1).log
endef

# Untimed at each skew, then with the routed delays of each corner
stack-scan: $(STACK_BENCH) $(foreach pair,$(STACK_SIM_CORNERS),$(STACK)/pair_$(firstword $(subst :, ,$(pair))).sdf)
	@status=0; \
	for skew in $(STACK_SIM_SKEWS); do \
	  if $(call stack_scan_run,scan_untimed_$$skew,+skew_ns=$$skew,$(STACK_SIM_UNTIMED)); then result=PASS; \
	  else result=FAIL; status=1; fi; \
	  grep -h '^stack-scan: [0-9]* bits' $(STACK)/scan_untimed_$$skew.log; \
	  echo "$$result  stack-scan untimed, skew $$skew ns"; \
	done; \
	for pair in $(STACK_SIM_CORNERS); do \
	  corner=$${pair%%:*}; delays=$${pair##*:}; \
	  for skew in $(STACK_SIM_SKEWS); do \
	    log=scan_$${corner}_$$skew; \
	    if $(call stack_scan_run,$$log,+skew_ns=$$skew,$(call STACK_SIM_TIMED,$$delays,$(STACK)/pair_$$corner.sdf,$(STACK)/$$log.tchk)); then \
	      result=PASS; else result=FAIL; status=1; fi; \
	    grep -h '^stack-scan: [0-9]* bits' $(STACK)/$$log.log; \
	    awk -F'\t' 'NR > 1 { print $$2, $$4 }' $(STACK)/$$log.tchk | sort | uniq -c | sed 's/^/  timing check /'; \
	    echo "$$result  stack-scan $$corner delays, skew $$skew ns"; \
	  done; \
	done; \
	exit $$status

# The bench must fail where the upper clock arrives 21 ns late, past the
# half period that the lock-up latches hold, and where the lower
# instance's latches are taken out and the upper clock is 0.6 ns late.
stack-scan-fault: $(STACK_BENCH)
	@status=0; \
	for run in "skew_21:+skew_ns=21" "no_lockup:+skew_ns=0.6 +bypass_lockup"; do \
	  name=scan_fault_$${run%%:*}; \
	  if $(call stack_scan_run,$$name,$${run#*:},$(STACK_SIM_UNTIMED)); then \
	    echo "FAIL  stack-scan-fault: $${run#*:} passed"; status=1; \
	  elif grep -q '^ERROR cycle .*scan_out' $(STACK)/$$name.log; then \
	    grep -h '^stack-scan: [0-9]* bits' $(STACK)/$$name.log; \
	    echo "PASS  stack-scan-fault: $${run#*:} fails"; \
	  else \
	    tail -n 5 $(STACK)/$$name.log; echo "FAIL  stack-scan-fault: $${run#*:} ended without a wrong bit"; status=1; \
	  fi; \
	done; \
	exit $$status
