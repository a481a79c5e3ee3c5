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
STACK_SPEF_slow  ?= $(BUILD)/7_eco_timing_func_slow_slow.spef
STACK_SPEF_fast  ?= $(BUILD)/7_eco_timing_func_fast_fast.spef
STACK_CHAINS     ?= $(SCAN_CHAINS)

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

# Arrival of the upper instance's clocks against the lower's, in ns
STACK_SKEWS     := -0.6 0.6

# Model against flat slack differences above this are explained in the run
# record
STACK_NOTE_NS   := 0.025

STACK_PAIR      ?= $(STACK)/$(STACK_TOP).v
STACK_CASES     := $(foreach corner,$(STACK_CORNERS),$(foreach mode,$(STACK_MODES),$(corner)_$(mode)))
STACK_FLAT      := $(STACK_CASES:%=$(STACK)/flat_%.txt)
STACK_MODEL     := $(STACK_CASES:%=$(STACK)/model_%.txt)
STACK_VIEW_LIBS := $(STACK_CASES:%=$(STACK)/view_libs_%.txt)

.PHONY: stack stack-timing stack-timing-fault stack-scan stack-scan-fault

# One session at a time, so the runs keep to their thread count
.NOTPARALLEL: stack stack-timing stack-timing-fault stack-scan stack-scan-fault

stack: stack-timing stack-scan

# ----------------------------------------------------------------------------
# Pair netlist and the parasitics of the abutted nets
# ----------------------------------------------------------------------------

$(STACK_PAIR): $(STACK_NETLIST) scripts/stack_netlist.py
	@mkdir -p $(STACK)
	python3 scripts/stack_netlist.py --netlist $(STACK_NETLIST) --macro $(TOP) --top $(STACK_TOP) --out $@

$(STACK)/joined_slow.spef: $(STACK_SPEF_slow) scripts/stack_spef.py
	@mkdir -p $(STACK)
	python3 scripts/stack_spef.py --spef $< --lower u_lower --upper u_upper --design $(STACK_TOP) --out $@

$(STACK)/joined_fast.spef: $(STACK_SPEF_fast) scripts/stack_spef.py
	@mkdir -p $(STACK)
	python3 scripts/stack_spef.py --spef $< --lower u_lower --upper u_upper --design $(STACK_TOP) --out $@

# ----------------------------------------------------------------------------
# Timing sessions, one corner and mode each
# ----------------------------------------------------------------------------

# Arguments: name, side, corner, mode, result file, environment of the side
define stack_session
	@echo "stack $(1) $(3) $(4)"
	@THREADS=$(STACK_THREADS) STACK_NAME=$(1) STACK_SIDE=$(2) STACK_CORNER=$(3) STACK_MODE=$(4) \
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

# The routed netlist at one corner. Arguments: corner, libraries
define stack_flat
	STACK_LIBS="$(2)" STACK_LEFS="$(STACK_LEFS)" STACK_NETLIST=$(STACK_NETLIST) \
	STACK_SPEF=$(STACK_SPEF_$(1)) STACK_JOINED=$(STACK)/joined_$(1).spef
endef

define stack_corner
$(STACK)/flat_$(1)_%.txt: $(STACK_PAIR) $(STACK_NETLIST) $(STACK_SPEF_$(1)) $(STACK)/joined_$(1).spef \
    constraints/%.sdc flow/stack_timing.tcl
	$$(call stack_session,flat,flat,$(1),$$*,$$@,$$(call stack_flat,$(1),$(STACK_LIBS_$(1))) \
	  $$(if $$(filter shift,$$*),STACK_SDF=$(STACK)/flat_$(1)_shift.sdf))

$(STACK)/view_libs_$(1)_%.txt: $(STACK_PAIR) $(STACK_NETLIST) $(STACK_SPEF_$(1)) $(STACK)/joined_$(1).spef \
    constraints/%.sdc flow/stack_timing.tcl
	$$(call stack_session,flat-view-libs,flat,$(1),$$*,$$@,$$(call stack_flat,$(1),$(STACK_VIEW_LIBS_$(1))))

# The model side takes the mean register arrival that the flat side measured.
$(STACK)/model_$(1)_%.txt: $(STACK_PAIR) $(STACK_MODEL_$(1)) $(STACK_MODEL_LEF) constraints/%.sdc flow/stack_timing.tcl \
    $(STACK)/flat_$(1)_%.txt
	$$(call stack_session,model,model,$(1),$$*,$$@,STACK_LIBS="$(STACK_MODEL_$(1))" \
	  STACK_LEFS="$(firstword $(STACK_LEFS)) $(STACK_MODEL_LEF)" STACK_MEANS=$(STACK)/flat_$(1)_$$*_means.txt)
endef

$(foreach corner,$(STACK_CORNERS),$(eval $(call stack_corner,$(corner))))

# The hierarchy divider of the written delays comes out escaped, and the
# simulator takes it for a part of the instance name.
$(STACK)/pair_%.sdf: $(STACK)/flat_%_shift.txt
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

STACK_COMPARE = python3 scripts/stack_compare.py --flat $(1) --model $(2) --view-libraries $(3) \
	$(STACK_BINDING:%=--binding %) --note-ns $(STACK_NOTE_NS) --report $(4)

stack-timing: $(STACK_FLAT) $(STACK_MODEL) $(STACK_VIEW_LIBS)
	@$(call STACK_COMPARE,$(STACK_FLAT),$(STACK_MODEL),$(STACK_VIEW_LIBS),$(STACK)/stack_timing.rpt)

# The verdict must fail where the upper clock arrives 25 ns late in shift,
# past the half period that the lock-up latches hold, and where every pin
# is held to a 0.05 ns slew, below the 0.089 ns that the joined nets reach
# at the fast corner.
STACK_FAULT      := $(STACK)/fault
STACK_SLEW_LIMIT ?=

stack-timing-fault: $(STACK_PAIR)
	@mkdir -p $(STACK_FAULT)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) STACK=$(STACK_FAULT) STACK_SKEWS=25 STACK_SLEW_LIMIT=0.05 \
	  STACK_PAIR=$(STACK_PAIR) $(STACK_FAULT)/flat_fast_shift.txt
	@if $(call STACK_COMPARE,$(STACK_FAULT)/flat_fast_shift.txt,,,$(STACK_FAULT)/stack_timing.rpt) \
	    > $(STACK_FAULT)/compare.log 2>&1; then \
	  echo "FAIL  stack-timing-fault: a 25 ns skew passed"; exit 1; \
	elif grep -q '^STACK miss fast shift skew +25.00 scan hold' $(STACK_FAULT)/stack_timing.rpt \
	    && grep -q '^STACK miss fast shift: [0-9]* pins of the joined nets over' $(STACK_FAULT)/stack_timing.rpt; then \
	  grep '^STACK miss' $(STACK_FAULT)/stack_timing.rpt; echo "PASS  stack-timing-fault: the 25 ns skew and the 0.05 ns slew limit fail"; \
	else \
	  cat $(STACK_FAULT)/compare.log; echo "FAIL  stack-timing-fault: no scan hold or slew miss"; exit 1; \
	fi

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
	for skew in $(STACK_SKEWS); do \
	  if $(call stack_scan_run,scan_untimed_$$skew,+skew_ns=$$skew,$(STACK_SIM_UNTIMED)); then result=PASS; \
	  else result=FAIL; status=1; fi; \
	  grep -h '^stack-scan: [0-9]* bits' $(STACK)/scan_untimed_$$skew.log; \
	  echo "$$result  stack-scan untimed, skew $$skew ns"; \
	done; \
	for pair in $(STACK_SIM_CORNERS); do \
	  corner=$${pair%%:*}; delays=$${pair##*:}; \
	  for skew in $(STACK_SKEWS); do \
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
