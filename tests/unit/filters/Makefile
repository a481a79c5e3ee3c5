# ============================================================================
# Makefile  Unit bench of the canceller and equalizer
# ============================================================================

RTL    ?= ../../../rtl
BUILD  ?= ../../../build/unit_filters
N_TAPS ?= 17
SEED   ?= 1
PULSE  ?= 0

SOURCES := $(RTL)/clock_gate.sv \
           $(RTL)/rdc_csa_tree.sv \
           $(RTL)/rdc_booth.sv \
           $(RTL)/rdc_fir_phase.sv \
           $(RTL)/rdc_round_sat.sv \
           $(RTL)/rdc_coef_acc.sv \
           $(RTL)/rdc_canceller_neighbor.sv \
           $(RTL)/rdc_canceller.sv \
           $(RTL)/rdc_equalizer.sv \
           clock_gate_cell.sv \
           tb_filters.sv

RUN := $(BUILD)/n$(N_TAPS)_s$(SEED)_p$(PULSE)

.PHONY: run sizes

# The bench must print PASS and exit 0, so a run that stops early fails
run:
	mkdir -p $(RUN)
	verilator --binary --timing -j 3 -Wno-fatal --top-module tb_filters \
	  -GN_TAPS=$(N_TAPS) -GSEED=$(SEED) -GPULSE_FLAGS=$(PULSE) \
	  --Mdir $(RUN) $(SOURCES) > $(RUN)/build.log 2>&1
	$(RUN)/Vtb_filters > $(RUN)/run.log 2>&1 || { head -n 20 $(RUN)/run.log; exit 1; }
	grep -E '^(directed|random)' $(RUN)/run.log
	grep -q '^PASS' $(RUN)/run.log

sizes:
	$(MAKE) run N_TAPS=5 SEED=3
	$(MAKE) run N_TAPS=17 SEED=1
	$(MAKE) run N_TAPS=17 SEED=2 PULSE=1
	$(MAKE) run N_TAPS=21 SEED=4
