# ============================================================================
# stack_runs.mk  Command lines of the stacked-pair runs
# ============================================================================

# Included by stack.mk at the repository root. The variables it names are
# read when a recipe runs.

STACK_RUN = $(LAYOUT_TOOL) -no_splash -threads $(STACK_THREADS) -exit

# ----------------------------------------------------------------------------
# Shift simulation of the pair
# ----------------------------------------------------------------------------

STACK_SIM     ?= poppy
STACK_SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

STACK_SIM_MODELS := -v $(STACK_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    -v $(STACK_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(STACK_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                    $(STACK_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Arguments: macro netlist, pair netlist, bench, plusargs and delay options
STACK_SCAN_SIM = $(STACK_SIM) sim --timescale 1ns/1ps --threads 1 --build-threads $(STACK_THREADS) \
                 --top stack_scan_tb $(STACK_SIM_MODELS) $(1) $(2) $(3) $(4)

STACK_SIM_UNTIMED := -DFUNCTIONAL -nospecify

# Arguments: min or max, delay file, timing check report. The cell models
# check D against the clock whatever SCE selects, so a violation is only
# reported and does not make the flop unknown. A late or early bit on a
# chain still shows as a wrong bit.
STACK_SIM_TIMED = -sdf $(1):stack_scan_tb.dut=$(2) -tchk_report $(3) +no_notifier
