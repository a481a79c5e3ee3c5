# ============================================================================
# check_runs.mk  Simulator and equivalence command lines of the checks
# ============================================================================

# Included by checks.mk at the repository root. Variables that the top
# Makefile sets (TOP, N_TAPS, RTL, BUILD and the libraries) are read when a
# recipe runs, so the order of inclusion does not matter.

CHECK_SIM     ?= poppy
CHECK_SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

CHECK_SRAM_MODELS := $(CHECK_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                     $(CHECK_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_CELL_MODELS := -v $(CHECK_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                     -v $(CHECK_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

CHECK_SIM_OPTIONS  = -DFUNCTIONAL -nospecify --timescale 1ns/1ps --threads 1 \
                     --build-threads $(CHECK_THREADS)

# ----------------------------------------------------------------------------
# Four-state RTL run
# ----------------------------------------------------------------------------

# The RTL instantiates the kit clock gate, which a behavioural model of the
# bench replaces here, so the kit's cell models are not read.
XPROP_SIM = $(CHECK_SIM) sim $(CHECK_SIM_OPTIONS) --top xprop_tb $(CHECK_SRAM_MODELS) \
            tests/xprop/sg13g2_slgcp_1.sv $(RTL) tests/xprop/xprop_tb.sv

# ----------------------------------------------------------------------------
# Scan shift on the netlist
# ----------------------------------------------------------------------------

# Arguments: netlist, bench
SCAN_SIM = $(CHECK_SIM) sim $(CHECK_SIM_OPTIONS) --top scan_tb $(CHECK_CELL_MODELS) \
           $(CHECK_SRAM_MODELS) $(1) $(2)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Arguments: netlist, work folder
EQUIV_RUN = env TOP=$(TOP) N_TAPS=$(N_TAPS) RTL="$(RTL)" CELL_LIB_SLOW=$(CELL_LIB_SLOW) \
                SRAM_LIB_SLOW=$(SRAM_LIB_SLOW) EQUIV_THREADS=$(CHECK_THREADS) \
                EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) tools/equiv.sh $(1) $(2)

# ----------------------------------------------------------------------------
# Sync bus through two stacked instances
# ----------------------------------------------------------------------------

# Plusargs of the run follow on the command line
SYNCBUS_SIM = $(CHECK_SIM) sim $(CHECK_SIM_OPTIONS) --top syncbus_tb $(CHECK_CELL_MODELS) \
              $(CHECK_SRAM_MODELS) $(RTL) tests/syncbus/syncbus_holds.sv tests/syncbus/syncbus_tb.sv

# ----------------------------------------------------------------------------
# presetn inside a settings request, on a routed netlist with delays
# ----------------------------------------------------------------------------

# The timer leaves the asynchronous set and reset arcs out, and the file
# would give them no delay, which is the path that the sweep is about.
HANDSHAKE_SDF_OPTIONS := -compute_unused_arcs

# Arguments: netlist, bench, delay file, min or max, timing check report.
# Timing checks are only reported, so a flop keeps the value that the
# delays give it.
HANDSHAKE_SIM = $(CHECK_SIM) sim --timescale 1ns/1ps --threads 1 --build-threads 1 --top handshake_sdf_tb \
                $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) $(1) $(2) \
                -sdf $(4):handshake_sdf_tb.dut=$(3) -tchk_report $(5) +no_notifier

# A run that annotated every cell
HANDSHAKE_ANNOTATED = grep -q 'cells \([0-9]*\)/\1 matched (0 not found' $(1)

# The same question on the RTL, with the reset's path delay modelled in the
# bench. Plusargs of the run follow on the command line.
HANDSHAKE_RESET_SIM = $(CHECK_SIM) sim $(CHECK_SIM_OPTIONS) --top handshake_reset_tb $(CHECK_CELL_MODELS) \
                      $(CHECK_SRAM_MODELS) $(RTL) tests/handshake/handshake_reset_tb.sv
