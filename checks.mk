# ============================================================================
# checks.mk  Project checks beyond the sign-off command
# ============================================================================

ifeq ($(origin LAYOUT_RUN),undefined)
include tools/tools.mk
endif
include tools/check_runs.mk

TOP           ?= itabirite_rdc
N_TAPS        ?= 21
BUILD         ?= build/flow
RTL           ?= $(sort $(wildcard rtl/*.sv))
KIT_REF       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_LIB_SLOW ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW ?= $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
FUNC_SDC      ?= constraints/func.sdc constraints/interfaces.sdc constraints/paths.sdc
SHIFT_SDC     ?= constraints/shift.sdc constraints/interfaces.sdc constraints/paths.sdc constraints/scan.sdc constraints/scan_enable.sdc
SCAN_CHAINS   ?= $(BUILD)/scan_chains.txt

CHECKS        := build/checks
CHECK_THREADS ?= 4

# Every run is bounded, so a hung tool fails its check
XPROP_TIMEOUT_S   ?= 600
RDC_TIMEOUT_S     ?= 600
SYNCBUS_TIMEOUT_S ?= 300
HANDSHAKE_TIMEOUT_S ?= 1200
HANDSHAKE_RESET_TIMEOUT_S ?= 600
SCAN_TIMEOUT_S    ?= 900
CLOCKS_TIMEOUT_S  ?= 900
EQUIV_BUDGET_S    ?= 1800
EQUIV_TIMEOUT_S   ?= 2400

# The check's own layout runs keep to its thread count
check-clocks check-latency check-scan check-scan-spare-fault check-equiv check-handshake-sdf: THREADS = $(CHECK_THREADS)

LAST_NETLIST = LAYOUT_RUN="$(LAYOUT_RUN)" scripts/flow_netlist.sh $(BUILD) $(CHECKS)/netlist

.PHONY: checks check-xprop check-rdc check-rdc-fault check-syncbus check-syncbus-fault check-clocks check-scan check-scan-spare-fault check-equiv \
        check-handshake-sdf check-handshake-reset
.PHONY: check-latency check-latency-fault check-clock-change check-clock-change-fault

# Every check runs even when an earlier one fails
checks:
	@status=0; \
	for check in check-xprop check-rdc check-syncbus check-handshake-reset check-clocks check-scan check-equiv; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# No unknown control output after reset, RTL in four states
# ----------------------------------------------------------------------------

check-xprop:
	@mkdir -p $(CHECKS)/xprop
	@if timeout $(XPROP_TIMEOUT_S) $(XPROP_SIM) > $(CHECKS)/xprop/xprop.log 2>&1 \
	    && tail -n 1 $(CHECKS)/xprop/xprop.log | grep -qx 'XPROP PASS'; then \
	  grep '^xprop:' $(CHECKS)/xprop/xprop.log; echo "PASS  check-xprop"; \
	else \
	  grep -m 10 -E '^ERROR|error' $(CHECKS)/xprop/xprop.log; \
	  echo "FAIL  check-xprop, see $(CHECKS)/xprop/xprop.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Sync bus between two instances on independent sample clocks
# ----------------------------------------------------------------------------

# Name and plusargs (@ for a space) of each run: both instances near 40 MHz,
# then each at 160 MHz against the other at 40 MHz. The servo holds every word
# for two cycles of its 30.03 ns clock, the least hold of 60 ns. The last two
# reset the lower instance three times while the gate is set, for the least
# reset length at 40 MHz and for 1 us.
SYNCBUS_RUNS := both_40mhz:+lower_ns=25.0@+upper_ns=24.93@+seed=1 \
                lower_160mhz:+lower_ns=6.25@+upper_ns=25.0@+seed=2 \
                upper_160mhz:+lower_ns=25.0@+upper_ns=6.25@+seed=3 \
                lower_reset_100ns:+lower_ns=25.0@+upper_ns=24.93@+seed=4@+lower_reset_ns=100 \
                lower_reset_1us:+lower_ns=25.0@+upper_ns=24.93@+seed=5@+lower_reset_ns=1000

check-syncbus:
	@mkdir -p $(CHECKS)/syncbus
	@status=0; \
	for run in $(SYNCBUS_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | tr @ ' '); log=$(CHECKS)/syncbus/$$name.log; \
	  if timeout $(SYNCBUS_TIMEOUT_S) $(SYNCBUS_SIM) $$args > $$log 2>&1 \
	      && tail -n 1 $$log | grep -qx 'SYNCBUS PASS'; then \
	    grep -E '^(syncbus|lower|upper):' $$log | sed "s/^/$$name  /"; echo "PASS  check-syncbus $$name"; \
	  else \
	    grep -m 10 -E '^ERROR|error' $$log; echo "FAIL  check-syncbus $$name, see $$log"; status=1; \
	  fi; \
	done; exit $$status

# The bench must fail when the servo holds each word for one cycle of its
# clock (30 ns, a sample period short of the condition), and when the gate
# reaches the holds straight from the pin with the synchronizers bypassed.
# A crash or a time-out does not count as caught.
check-syncbus-fault:
	@mkdir -p $(CHECKS)/syncbus
	@status=0; \
	for fault in short_hold bypass; do \
	  case $$fault in \
	    short_hold) args=+hold_cycles=1; expected='is neither word';; \
	    bypass)     args=+bypass;        expected='moved while held';; \
	  esac; \
	  log=$(CHECKS)/syncbus/fault_$$fault.log; \
	  timeout $(SYNCBUS_TIMEOUT_S) $(SYNCBUS_SIM) $$args > $$log 2>&1; result=$$?; \
	  if [ $$result -ne 0 ] && [ $$result -ne 124 ] && grep -q '^SYNCBUS FAIL' $$log && grep -q "$$expected" $$log; then \
	    grep -m 2 '^ERROR' $$log; grep '^SYNCBUS FAIL' $$log; echo "PASS  check-syncbus-fault $$fault: the bench fails"; \
	  else \
	    echo "FAIL  check-syncbus-fault $$fault: not caught, see $$log"; status=1; \
	  fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Reset-domain crossings of the RTL
# ----------------------------------------------------------------------------

RDC_RTL  ?= $(RTL)
RDC_LIBS := $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)

# Functional mode, so the reset synchronizers' test bypass is folded away
RDC_TIES := test_mode=1'b0

# Arguments: top, files, parameters, folder
RDC_RUN = env RDC_TOP=$(1) RDC_FILES="$(2)" RDC_PARAMETERS="$(3)" RDC_TIES="$(RDC_TIES)" \
              RDC_LIBS="$(RDC_LIBS)" RDC_JSON=$(4)/netlist.json \
              timeout $(RDC_TIMEOUT_S) yosys -q -l $(4)/elaborate.log -c scripts/check_reset_crossings.tcl \
              > /dev/null 2>&1 \
          || { echo "FAIL  $@: no netlist, see $(4)/elaborate.log"; exit 1; }; \
          timeout $(RDC_TIMEOUT_S) python3 scripts/check_reset_crossings.py --netlist $(4)/netlist.json --top $(1) \
            --ties "$(RDC_TIES)" --report $(4)/report.txt

check-rdc:
	@rm -rf $(CHECKS)/rdc; mkdir -p $(CHECKS)/rdc
	@$(call RDC_RUN,$(TOP),$(RDC_RTL),N_TAPS=$(N_TAPS),$(CHECKS)/rdc) --accepted tests/rdc/accepted_crossings.txt

# The planted design holds three crossings and two legal paths beside them
RDC_FAULT_TOP      := reset_crossing_fault
RDC_FAULT_FILES    := rtl/reset_sync.sv rtl/sync_2ff.sv rtl/clock_gate.sv tests/rdc/reset_crossing_fault.sv
RDC_FAULT_EXPECTED := u_b_reset_seen.stage2:a_busy u_b_reset_seen.stage2:a_word b_count:b_word

check-rdc-fault:
	@rm -rf $(CHECKS)/rdc_fault; mkdir -p $(CHECKS)/rdc_fault
	@$(call RDC_RUN,$(RDC_FAULT_TOP),$(RDC_FAULT_FILES),,$(CHECKS)/rdc_fault) --expect $(RDC_FAULT_EXPECTED)

# ----------------------------------------------------------------------------
# Sample clock insertion delay, skew and clock tree slew
# ----------------------------------------------------------------------------

# Limits of the specification on the sample clock
CLOCKS_INSERTION_NS := 2.7
CLOCKS_SKEW_NS      := 0.6

CLOCKS_CORNERS := slow typ fast
CLOCKS_MODES   := func shift

CLOCKS_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
CLOCKS_LIBS_typ  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
# The fast SRAM view is at -55 C, the nearest to the cells' -40 C
CLOCKS_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

CLOCKS_SDC_func  = $(FUNC_SDC)
CLOCKS_SDC_shift = $(SHIFT_SDC)

# The database of the clock tree stage, and the last one when it is later
CLOCKS_DATABASES = tree=$$(ls $(BUILD)/*_cts.odb 2> /dev/null | sort -V | tail -n 1); \
	last=$$(ls $(BUILD)/[0-9]*.odb 2> /dev/null | sort -V | tail -n 1); \
	if [ -z "$$tree" ]; then echo "FAIL  $@: no clock tree database in $(BUILD)"; exit 1; fi; \
	for earlier in $(BUILD)/[0-9]*.odb; do \
	  if [ $$earlier -nt $$last ]; then echo "FAIL  $@: $$earlier is newer than $$last"; exit 1; fi; \
	done; \
	databases=$$(printf '%s\n' $$tree $$last | sort -uV)

# A routed database is timed on sign-off's extraction of its DEF at each
# corner, which OpenROAD writes once for the check.
EXTRACT_RUN ?= openroad -no_splash -exit
CLOCKS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

$(CHECKS)/clocks/%_nominal.spef: $(BUILD)/%.def flow/extract.tcl flow/parasitics.tcl
	@mkdir -p $(@D)
	@THREADS=$(CHECK_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_LEFS="$(CLOCKS_LEFS)" EXTRACT_DEF=$< \
	  EXTRACT_CORNERS="$(CLOCKS_CORNERS)" EXTRACT_STEM=$(CHECKS)/clocks/$* STAGE_OUT=$@.tmp \
	  timeout $(CLOCKS_TIMEOUT_S) $(EXTRACT_RUN) -log $(CHECKS)/clocks/$*_extract.log flow/extract.tcl > /dev/null 2>&1 \
	  || { tail -n 20 $(CHECKS)/clocks/$*_extract.log; echo "FAIL  extraction of $<"; exit 1; }
	@mv $@.tmp $@

# One session: database, corner, mode. It prints the check's figures and
# sets status to 1 when the session fails.
define clocks_session
	stage=$$(basename $(1) .odb); \
	stem=; \
	if awk '/^NETS /{nets=1} nets && /\+ ROUTED /{found=1; exit} /^END NETS/{exit} END{exit !found}' $(BUILD)/$$stage.def; then \
	  $(MAKE) --no-print-directory $(CHECKS)/clocks/$${stage}_nominal.spef || status=1; \
	  stem=$(CHECKS)/clocks/$$stage; \
	fi; \
	case $(2) in slow) libs="$(CLOCKS_LIBS_slow)";; typ) libs="$(CLOCKS_LIBS_typ)";; fast) libs="$(CLOCKS_LIBS_fast)";; esac; \
	case $(3) in func) sdc="$(CLOCKS_SDC_func)";; shift) sdc="$(CLOCKS_SDC_shift)";; esac; \
	log=$(CHECKS)/clocks/$${stage}_$(2)_$(3).log; \
	STAGE_IN=$(1) CLOCKS_CORNER=$(2) CLOCKS_MODE=$(3) CLOCKS_LIBS="$$libs" CLOCKS_SDC="$$sdc" \
	CLOCKS_REPORT=$(CHECKS)/clocks/$${stage}_$(2)_$(3) CLOCKS_SAMPLE=clk CLOCKS_SPEF_STEM=$$stem \
	CLOCKS_INSERTION_NS=$(CLOCKS_INSERTION_NS) CLOCKS_SKEW_NS=$(CLOCKS_SKEW_NS) PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(CHECK_THREADS) timeout $(CLOCKS_TIMEOUT_S) $(LAYOUT_RUN) -log $$log scripts/check_clocks.tcl > /dev/null 2>&1; \
	result=$$?; \
	grep -E '^(CLOCKS .*: (insertion|mean register)|CLOCKS .* (slew|parasitics)|FAIL )' $$log | sed "s/^/$$stage  /"; \
	if [ $$result -ne 0 ] || ! grep -q '^PASS  check-clocks' $$log; then \
	  echo "FAIL  check-clocks $$stage $(2) $(3), see $$log"; status=1; \
	fi
endef

check-clocks:
	@mkdir -p $(CHECKS)/clocks
	@$(CLOCKS_DATABASES); status=0; \
	for database in $$databases; do \
	  for corner in $(CLOCKS_CORNERS); do \
	    for mode in $(CLOCKS_MODES); do \
	      $(call clocks_session,$${database},$${corner},$${mode}); \
	    done; \
	  done; \
	done; \
	$(call latency_compare,$$(basename $$last .odb),$(LATENCY_MODELS)) || status=1; \
	if [ $$status -eq 0 ]; then echo "PASS  check-clocks"; fi; exit $$status

# ----------------------------------------------------------------------------
# Mean register arrival against the Liberty views and the documents
# ----------------------------------------------------------------------------

# The clock check's mean register arrival of the last database in functional
# mode must agree with the header of each Liberty view within 10 ps, and the
# integration notes and the README must state the views' figures.
LATENCY_TOLERANCE_NS := 0.010
LATENCY_MODELS       ?= views
LATENCY_VIEWS        := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

# The views' mean register arrival must also stay within 20 ps of the
# previous release's committed views at every corner, unless the README's
# table of clock changes declares the change with both figures.
LATENCY_PREVIOUS_RELEASE := 1.3
LATENCY_PREVIOUS_COMMIT  := f94e9af
LATENCY_CHANGE_NS        := 0.020

# Arguments: folder of the Liberty views, README, work folder
clock_change_compare = tclsh scripts/check_clock_change.tcl --limit $(LATENCY_CHANGE_NS) --readme $(2) \
	--commit $(LATENCY_PREVIOUS_COMMIT) --release $(LATENCY_PREVIOUS_RELEASE) --work $(3) \
	$(foreach view,$(LATENCY_VIEWS),$(firstword $(subst :, ,$(view))):$(1)/$(TOP)_$(lastword $(subst :, ,$(view))).lib)

# Arguments: stage, folder of the Liberty views. Both comparisons run, and
# either can fail it.
latency_compare = { tclsh scripts/check_latency.tcl --tolerance $(LATENCY_TOLERANCE_NS) \
	--notes doc/integration.rst --readme README.rst \
	$(foreach view,$(LATENCY_VIEWS),$(firstword $(subst :, ,$(view))):$(CHECKS)/clocks/$(1)_$(firstword $(subst :, ,$(view)))_func.arrival:$(2)/$(TOP)_$(lastword $(subst :, ,$(view))).lib); \
	measured=$$?; $(call clock_change_compare,$(2),README.rst,$(CHECKS)/clocks/previous) && [ $$measured -eq 0 ]; }

# The views against the previous release alone, without a layout session
check-clock-change:
	@mkdir -p $(CHECKS)/clocks
	@$(call clock_change_compare,$(LATENCY_MODELS),README.rst,$(CHECKS)/clocks/previous)

# The last database alone, in functional mode, which CI runs beside the views
check-latency:
	@mkdir -p $(CHECKS)/clocks
	@$(CLOCKS_DATABASES); status=0; \
	for corner in $(CLOCKS_CORNERS); do \
	  $(call clocks_session,$${last},$${corner},func); \
	done; \
	$(call latency_compare,$$(basename $$last .odb),$(LATENCY_MODELS)) || status=1; \
	exit $$status

# The comparison must fail on a copy of the typical view whose clk figure is
# 11 ps late, on the arrivals that check-latency measured, where the view
# itself agrees.
LATENCY_FAULT := $(CHECKS)/clocks/latency_fault

check-latency-fault: check-clock-change-fault
	@mkdir -p $(LATENCY_FAULT)
	@$(CLOCKS_DATABASES); stage=$$(basename $$last .odb); \
	for corner in $(CLOCKS_CORNERS); do \
	  if [ ! -s $(CHECKS)/clocks/$${stage}_$${corner}_func.arrival ] \
	      || [ $$last -nt $(CHECKS)/clocks/$${stage}_$${corner}_func.arrival ]; then \
	    echo "FAIL  $@: no arrivals of $$stage at $$corner, run make check-latency first"; exit 1; \
	  fi; \
	done; \
	$(call latency_compare,$${stage},$(LATENCY_MODELS)) > $(LATENCY_FAULT)/unplanted.log 2>&1; \
	if ! grep -q '^ok    latency typ clk:' $(LATENCY_FAULT)/unplanted.log; then \
	  echo "FAIL  $@: the typical view misses before the offset, see $(LATENCY_FAULT)/unplanted.log"; exit 1; \
	fi; \
	cp $(foreach view,$(LATENCY_VIEWS),$(LATENCY_MODELS)/$(TOP)_$(lastword $(subst :, ,$(view))).lib) $(LATENCY_FAULT)/; \
	perl -0pe 's/(mean register arrival is\s+clk\s+)(-?[0-9.]+)/$$1 . sprintf("%.3f", $$2 + 0.011)/e' \
	  $(LATENCY_MODELS)/$(TOP)_typ_1p20V_25C.lib > $(LATENCY_FAULT)/$(TOP)_typ_1p20V_25C.lib; \
	if cmp -s $(LATENCY_MODELS)/$(TOP)_typ_1p20V_25C.lib $(LATENCY_FAULT)/$(TOP)_typ_1p20V_25C.lib; then \
	  echo "FAIL  $@: no offset was planted"; exit 1; \
	fi; \
	$(call latency_compare,$${stage},$(LATENCY_FAULT)) > $(LATENCY_FAULT)/compare.log 2>&1; result=$$?; \
	grep -E '^(miss  latency|FAIL) ' $(LATENCY_FAULT)/compare.log; \
	if [ $$result -ne 0 ] && grep -q '^miss  latency typ clk:' $(LATENCY_FAULT)/compare.log; then \
	  echo "PASS  $@: the planted offset fails"; \
	else \
	  echo "FAIL  $@: the planted offset was not caught, see $(LATENCY_FAULT)/compare.log"; exit 1; \
	fi

# The change check must fail on the previous release's views with the fast
# pclk arrival moved 30 ps, where the README declares another clock alone,
# and pass on them where the README declares that change.
CLOCK_CHANGE_FAULT := $(CHECKS)/clocks/clock_change_fault
CLOCK_CHANGE_ROW    = printf '   %-8s  %-7s  %-12s  %-12s  %s\n'
CLOCK_CHANGE_RULE   = printf '   ========  =======  ============  ============  =======\n'

define clock_change_readme
	{ printf 'Integration changes\n===================\n\n.. table:: Mean register arrival against release $(LATENCY_PREVIOUS_RELEASE) (ns)\n\n'; \
	  $(CLOCK_CHANGE_RULE); $(CLOCK_CHANGE_ROW) Clock Corner "Release $(LATENCY_PREVIOUS_RELEASE)" "Release next" Cause; \
	  $(CLOCK_CHANGE_RULE); $(CLOCK_CHANGE_ROW) $(2); $(CLOCK_CHANGE_RULE); } > $(1)
endef

check-clock-change-fault:
	@rm -rf $(CLOCK_CHANGE_FAULT); mkdir -p $(CLOCK_CHANGE_FAULT)/views
	@for view in $(foreach view,$(LATENCY_VIEWS),$(lastword $(subst :, ,$(view)))); do \
	  git show $(LATENCY_PREVIOUS_COMMIT):views/$(TOP)_$$view.lib > $(CLOCK_CHANGE_FAULT)/views/$(TOP)_$$view.lib \
	    || { echo "FAIL  $@: no views/$(TOP)_$$view.lib at $(LATENCY_PREVIOUS_COMMIT)"; exit 1; }; \
	done; \
	lib=$(CLOCK_CHANGE_FAULT)/views/$(TOP)_fast_1p32V_m40C.lib; \
	pattern='(mean register arrival is\s+clk\s+(-?[0-9.]+)\s+ns\s+and\s+pclk\s+)(-?[0-9.]+)'; \
	figures=$$(perl -0ne "print \"\$$2 \$$3\" if /$$pattern/" $$lib); \
	set -- $$figures; clk=$$1; old=$$2; \
	new=$$(awk -v ns=$$old 'BEGIN { printf "%.3f", ns + 0.030 }'); \
	perl -0pi -e "s/$$pattern/\$${1}$$new/" $$lib; \
	if [ -z "$$old" ] || ! grep -q "pclk $$new ns" $$lib; then echo "FAIL  $@: no pclk arrival was moved"; exit 1; fi; \
	$(call clock_change_readme,$(CLOCK_CHANGE_FAULT)/other.rst,clk Fast $$clk $$clk "unchanged"); \
	$(call clock_change_readme,$(CLOCK_CHANGE_FAULT)/declared.rst,'``pclk``' Fast $$old $$new "planted"); \
	status=0; \
	$(call clock_change_compare,$(CLOCK_CHANGE_FAULT)/views,$(CLOCK_CHANGE_FAULT)/other.rst,$(CLOCK_CHANGE_FAULT)/previous) \
	  > $(CLOCK_CHANGE_FAULT)/other.log 2>&1; result=$$?; \
	grep -E '^(miss|FAIL) ' $(CLOCK_CHANGE_FAULT)/other.log; \
	if [ $$result -ne 0 ] && grep -q "^miss  clock change fast pclk: .* +30 ps .*, not declared" $(CLOCK_CHANGE_FAULT)/other.log \
	    && [ $$(grep -c '^miss ' $(CLOCK_CHANGE_FAULT)/other.log) -eq 1 ]; then \
	  echo "PASS  $@: the undeclared 30 ps change of pclk fails"; \
	else \
	  echo "FAIL  $@: the undeclared change was not caught alone, see $(CLOCK_CHANGE_FAULT)/other.log"; status=1; \
	fi; \
	if $(call clock_change_compare,$(CLOCK_CHANGE_FAULT)/views,$(CLOCK_CHANGE_FAULT)/declared.rst,$(CLOCK_CHANGE_FAULT)/previous) \
	    > $(CLOCK_CHANGE_FAULT)/declared.log 2>&1; then \
	  grep -E '^ok    clock change fast pclk' $(CLOCK_CHANGE_FAULT)/declared.log; \
	  echo "PASS  $@: the same change passes where the README declares it"; \
	else \
	  grep -E '^(miss|FAIL) ' $(CLOCK_CHANGE_FAULT)/declared.log; \
	  echo "FAIL  $@: the declared change failed, see $(CLOCK_CHANGE_FAULT)/declared.log"; status=1; \
	fi; exit $$status

# ----------------------------------------------------------------------------
# Scan shift through every chain of the last netlist
# ----------------------------------------------------------------------------

# SCAN_NETLIST and SCAN_DIR put another netlist through the same check.
SCAN_NETLIST ?=
SCAN_DIR     ?= $(CHECKS)/scan

check-scan:
	@mkdir -p $(SCAN_DIR)
	@netlist=$(if $(SCAN_NETLIST),$(SCAN_NETLIST),$$($(LAST_NETLIST))) || { echo "FAIL  check-scan: no netlist"; exit 1; }; \
	if [ ! -s $$netlist ]; then echo "FAIL  check-scan: no netlist $$netlist"; exit 1; fi; \
	if [ ! -s $(SCAN_CHAINS) ] || [ $(SCAN_CHAINS) -nt $$netlist ]; then \
	  echo "FAIL  check-scan: $(SCAN_CHAINS) missing or newer than $$netlist"; exit 1; \
	fi; \
	python3 scripts/scan_bench.py --chains $(SCAN_CHAINS) --netlist $$netlist \
	  --bench $(SCAN_DIR)/scan_tb.sv --period-ns 40 \
	  || { echo "FAIL  check-scan: no bench for $$netlist"; exit 1; }; \
	if timeout $(SCAN_TIMEOUT_S) $(call SCAN_SIM,$$netlist,$(SCAN_DIR)/scan_tb.sv) > $(SCAN_DIR)/scan.log 2>&1 \
	    && tail -n 1 $(SCAN_DIR)/scan.log | grep -qx 'SCAN PASS'; then \
	  grep '^scan:' $(SCAN_DIR)/scan.log; echo "PASS  check-scan on $$netlist"; \
	else \
	  grep -m 10 -E '^ERROR|error' $(SCAN_DIR)/scan.log; \
	  echo "FAIL  check-scan on $$netlist, see $(SCAN_DIR)/scan.log"; exit 1; \
	fi

# The copy retimes one register of u_adapt through a spare register, on
# that register's clock leaf and reset, with the spare's scan pins still
# tied, as a metal fix that left out the stitch would. The check must stop
# on that spare alone.
SCAN_FAULT       := $(CHECKS)/scan_spare_fault
SCAN_FAULT_SPARE := spare_u_adapt_0_sg13g2_sdfrbpq_1_0

check-scan-spare-fault:
	@rm -rf $(SCAN_FAULT); mkdir -p $(SCAN_FAULT)
	@netlist=$$($(LAST_NETLIST)) || { echo "FAIL  $@: no netlist"; exit 1; }; \
	python3 scripts/spare_fault.py --netlist $$netlist --spare $(SCAN_FAULT_SPARE) --unit u_adapt \
	  --out $(SCAN_FAULT)/netlist.v || { echo "FAIL  $@: no fault planted in a copy of $$netlist"; exit 1; }; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan \
	  SCAN_NETLIST=$(SCAN_FAULT)/netlist.v SCAN_DIR=$(SCAN_FAULT) > $(SCAN_FAULT)/check_scan.log 2>&1; result=$$?; \
	grep -E '^(scan_bench|FAIL|PASS)' $(SCAN_FAULT)/check_scan.log; \
	if [ $$result -ne 0 ] && grep -q '^scan_bench: 1 spare registers are clocked but on no chain, first $(SCAN_FAULT_SPARE) ' \
	    $(SCAN_FAULT)/check_scan.log; then \
	  echo "PASS  $@: the clocked spare off the chains fails"; \
	else \
	  echo "FAIL  $@: the clocked spare was not caught, see $(SCAN_FAULT)/check_scan.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Equivalence of the last netlist with the RTL
# ----------------------------------------------------------------------------

check-equiv:
	@netlist=$$($(LAST_NETLIST)) || { echo "FAIL  check-equiv: no netlist"; exit 1; }; \
	timeout $(EQUIV_TIMEOUT_S) $(call EQUIV_RUN,$$netlist,$(CHECKS)/equiv) \
	  || { echo "FAIL  check-equiv: $$netlist not proved"; exit 1; }

# ----------------------------------------------------------------------------
# Spread of presetn's arrival over the pclk domain
# ----------------------------------------------------------------------------

# The handshake needs every pclk register reached within half a pclk period
# of the first, so that a presetn inside a cycle is seen by the next edge
# everywhere and the held words' gate never opens on a changing enable.
SPREAD_LIMIT_NS := 10.0
SPREAD_CORNERS  := slow fast

.PHONY: check-reset-spread check-reset-spread-fault

define spread_run
status=0; for corner in $(SPREAD_CORNERS); do \
  case $$corner in slow) libs="$(CLOCKS_LIBS_slow)";; fast) libs="$(CLOCKS_LIBS_fast)";; esac; \
  SPREAD_CORNER=$$corner SPREAD_LIMIT_NS=$(1) SPREAD_LIBS="$$libs" SPREAD_DB=$(BUILD)/7_eco.odb \
  SPREAD_SPEF=$(BUILD)/7_eco_$$corner.spef THREADS=$(CHECK_THREADS) \
  timeout 900 $(LAYOUT_RUN) -log $(CHECKS)/spread/$(2)_$$corner.log scripts/check_reset_spread.tcl > /dev/null 2>&1; \
  result=$$?; grep -h -E '^(spread|PASS|FAIL)' $(CHECKS)/spread/$(2)_$$corner.log; \
  if [ $$result -ne 0 ] || ! grep -q '^PASS' $(CHECKS)/spread/$(2)_$$corner.log; then status=1; fi; \
done
endef

check-reset-spread: $(BUILD)/7_eco.odb
	@mkdir -p $(CHECKS)/spread
	@$(call spread_run,$(SPREAD_LIMIT_NS),spread); \
	if [ $$status -eq 0 ]; then echo "PASS  check-reset-spread"; else echo "FAIL  check-reset-spread"; exit 1; fi

# A limit below the measured spread must fail at both corners
check-reset-spread-fault: $(BUILD)/7_eco.odb
	@mkdir -p $(CHECKS)/spread
	@$(call spread_run,0.5,fault); \
	if [ $$status -ne 0 ]; then echo "PASS  check-reset-spread-fault: the 0.5 ns limit fails"; \
	else echo "FAIL  check-reset-spread-fault: a 0.5 ns limit passed"; exit 1; fi

# ----------------------------------------------------------------------------
# presetn inside a settings request, on a routed netlist with delays
# ----------------------------------------------------------------------------

# Any routed netlist with its SPEF files beside it, or in SPEF_DIR
NETLIST  ?= $(BUILD)/7_eco.v
SPEF_DIR ?= $(patsubst %/,%,$(dir $(NETLIST)))

HANDSHAKE         := $(CHECKS)/handshake
HANDSHAKE_SHARDS  := $(CHECK_THREADS)
HANDSHAKE_CORNERS := slow:max fast:min
HANDSHAKE_LEFS    := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                     $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# presetn falls from 3 ns before to 1 ns after each pin edge of pclk, in
# steps of 10 ps, which covers the spread of the reset's arrival against
# the clock's at both corners
HANDSHAKE_SWEEP := +before_ns=3.0 +after_ns=1.0 +step_ps=10 +phases=4

check-handshake-sdf:
	@rm -rf $(HANDSHAKE); mkdir -p $(HANDSHAKE)
	@stem=$(SPEF_DIR)/$$(basename $(NETLIST) .v); \
	for file in $(NETLIST) $${stem}_slow.spef $${stem}_fast.spef; do \
	  if [ ! -s $$file ]; then echo "FAIL  check-handshake-sdf: $$file missing"; exit 1; fi; \
	done; \
	status=0; \
	for pair in $(HANDSHAKE_CORNERS); do \
	  corner=$${pair%%:*}; delays=$${pair##*:}; sdf=$(HANDSHAKE)/$$corner.sdf; \
	  case $$corner in slow) libs="$(CLOCKS_LIBS_slow)";; fast) libs="$(CLOCKS_LIBS_fast)";; esac; \
	  start=$$(date +%s); \
	  if ! HANDSHAKE_LEFS="$(HANDSHAKE_LEFS)" HANDSHAKE_LIBS="$$libs" HANDSHAKE_NETLIST=$(NETLIST) HANDSHAKE_TOP=$(TOP) \
	      HANDSHAKE_SPEF=$${stem}_$$corner.spef HANDSHAKE_SDC="$(FUNC_SDC)" HANDSHAKE_SDF=$$sdf \
	      HANDSHAKE_SDF_OPTIONS="$(HANDSHAKE_SDF_OPTIONS)" THREADS=$(THREADS) \
	      timeout $(HANDSHAKE_TIMEOUT_S) $(LAYOUT_RUN) -log $(HANDSHAKE)/sdf_$$corner.log flow/handshake_sdf.tcl \
	      > /dev/null 2>&1 || [ ! -s $$sdf ]; then \
	    echo "FAIL  check-handshake-sdf $$corner: no delays, see $(HANDSHAKE)/sdf_$$corner.log"; status=1; continue; \
	  fi; \
	  for shard in $$(seq 0 $$(($(HANDSHAKE_SHARDS) - 1))); do \
	    timeout $(HANDSHAKE_TIMEOUT_S) $(call HANDSHAKE_SIM,$(NETLIST),tests/handshake/handshake_sdf_tb.sv,$$sdf,$$delays,$(HANDSHAKE)/$${corner}_$$shard.tchk) \
	      $(HANDSHAKE_SWEEP) +shard=$$shard +shards=$(HANDSHAKE_SHARDS) +label=$$corner > $(HANDSHAKE)/$${corner}_$$shard.log 2>&1 & \
	  done; \
	  wait; \
	  for shard in $$(seq 0 $$(($(HANDSHAKE_SHARDS) - 1))); do \
	    log=$(HANDSHAKE)/$${corner}_$$shard.log; \
	    grep -E '^handshake: .* trials' $$log; \
	    if ! $(call HANDSHAKE_ANNOTATED,$$log); then \
	      echo "FAIL  check-handshake-sdf $$corner shard $$shard: delays not annotated to every cell, see $$log"; status=1; \
	    elif ! tail -n 3 $$log | grep -qx 'HANDSHAKE PASS'; then \
	      grep -m 5 '^ERROR' $$log; echo "FAIL  check-handshake-sdf $$corner shard $$shard, see $$log"; status=1; \
	    fi; \
	  done; \
	  echo "check-handshake-sdf $$corner: $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS  check-handshake-sdf on $(NETLIST)"; fi; exit $$status

# On the RTL, presetn reaches the staged data flops 2 ns before every other
# flop, and falls in 10 ps steps from 3 ns before to 1 ns after the edge
# that raises an owed request and the edge before it.
HANDSHAKE_RESET_SWEEP := +spread_ns=2.0 +before_ns=3.0 +after_ns=1.0 +step_ps=10 +phases=8

check-handshake-reset:
	@mkdir -p $(HANDSHAKE)
	@log=$(HANDSHAKE)/reset.log; \
	if timeout $(HANDSHAKE_RESET_TIMEOUT_S) $(HANDSHAKE_RESET_SIM) $(HANDSHAKE_RESET_SWEEP) > $$log 2>&1 \
	    && tail -n 1 $$log | grep -qx 'HANDSHAKE RESET PASS'; then \
	  grep '^handshake-reset:' $$log; echo "PASS  check-handshake-reset"; \
	else \
	  grep '^handshake-reset:' $$log; grep -m 10 -E '^ERROR|error' $$log; \
	  echo "FAIL  check-handshake-reset, see $$log"; exit 1; \
	fi
