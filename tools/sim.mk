# ============================================================================
# sim.mk  Four-state testbench runs in Poppy
# ============================================================================

# Included by the Makefile at the repository root, or run alone from there
# with `make -f tools/sim.mk TARGET`. Verilator runs of the same bench are in
# tb/bench.py.

POPPY       ?= poppy
SIM_DIR     := build/tb/poppy
SIM_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS  := -v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               -v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_SOURCES := $(sort $(wildcard rtl/*.sv)) tb/itabirite_rdc_tb.sv
SIM_OPTIONS := -DFUNCTIONAL -nospecify --timescale 1ns/1ps --threads 1 --build-threads 3 \
               --top itabirite_rdc_tb
SIM_PERIOD  := +period_ns=6.25
SIM_RANDOM  := --two-state-module itabirite_rdc --two-state=random

# A run passes when the simulator exits 0 and the log ends with BENCH PASS.
# Arguments: log name, plusargs, extra simulator options.
define sim_run
	@mkdir -p $(SIM_DIR)
	@$(POPPY) sim $(SIM_OPTIONS) $(3) $(SIM_MODELS) $(SIM_SOURCES) $(2) $(SIM_PERIOD) \
	  > $(SIM_DIR)/$(1).log 2>&1 || (echo "FAIL  $(1), see $(SIM_DIR)/$(1).log"; exit 1)
	@tail -n 1 $(SIM_DIR)/$(1).log | grep -qx 'BENCH PASS' || (echo "FAIL  $(1), see $(SIM_DIR)/$(1).log"; exit 1)
	@echo "PASS  $(1)"
endef

.PHONY: sim-xcheck sim-random sim-all

# ----------------------------------------------------------------------------
# No control output unknown after reset, from an all-unknown start
# ----------------------------------------------------------------------------

sim-xcheck:
	$(call sim_run,xcheck_registers,+test=registers,)
	$(call sim_run,xcheck_resets,+test=resets,)
	$(call sim_run,xcheck_delay_zero,+test=delay_zero,)

# ----------------------------------------------------------------------------
# Resets from random two-state starts of the design
# ----------------------------------------------------------------------------

sim-random:
	$(call sim_run,random1_resets,+test=resets,$(SIM_RANDOM):1)
	$(call sim_run,random2_resets,+test=resets,$(SIM_RANDOM):2)
	$(call sim_run,random3_cdc_reset_sweep,+test=cdc_reset_sweep,$(SIM_RANDOM):3)

# ----------------------------------------------------------------------------
# Every run of the bench, four-state
# ----------------------------------------------------------------------------

# Runs as in design.json, with @ for the spaces between plusargs
SIM_RUNS := $(shell python3 -c 'import json; print(" ".join("@".join(r.split()) for r in json.load(open("design.json"))["bench"]["plusargs"]))')

sim-all:
	@mkdir -p $(SIM_DIR)
	@status=0; for run in $(SIM_RUNS); do \
	  args=$$(echo $$run | tr @ ' '); \
	  log=$(SIM_DIR)/all_$$(echo $$run | tr -c 'a-z0-9_\n' _).log; \
	  if $(POPPY) sim $(SIM_OPTIONS) $(SIM_MODELS) $(SIM_SOURCES) $$args $(SIM_PERIOD) > $$log 2>&1 \
	     && tail -n 1 $$log | grep -qx 'BENCH PASS'; then echo "PASS  $$args"; \
	  else echo "FAIL  $$args, see $$log"; status=1; fi; \
	done; exit $$status
