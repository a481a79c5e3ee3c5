# ============================================================================
# integration_runs.mk  Command lines of the integration analyses
# ============================================================================

# Included by integration.mk at the repository root. The variables it names
# are read when a recipe runs.

INTEGRATION_RUN = $(LAYOUT_TOOL) -no_splash -threads $(INTEGRATION_THREADS) -exit

# ----------------------------------------------------------------------------
# Workload on the routed netlist
# ----------------------------------------------------------------------------

CURRENT_SIM_TOOL ?= poppy
CURRENT_SIM_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref

CURRENT_SIM_MODELS := -v $(CURRENT_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                      -v $(CURRENT_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                      $(CURRENT_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                      $(CURRENT_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Arguments: netlist, plusargs and options. The second top dumps one window
# when the plusargs ask for it.
CURRENT_SIM = $(CURRENT_SIM_TOOL) sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps --threads 1 \
              --build-threads $(CURRENT_THREADS) --top itabirite_rdc_tb --top activity_window \
              $(CURRENT_SIM_MODELS) $(1) tb/itabirite_rdc_tb.sv tb/activity_window.sv $(2)

# Activity of the design's nets from a time to the end of the run, written
# as SAIF. Arguments: file, start in ticks of 1 ps. The cell models are
# library cells, so the file names nets and no pins.
CURRENT_ACTIVITY = --activity $(1) --activity-scope itabirite_rdc_tb.dut --activity-from $(2)

# ----------------------------------------------------------------------------
# Timed workload
# ----------------------------------------------------------------------------

# The timer leaves the asynchronous reset arcs and those from constants
# out, and the file would give them no delay.
TIMED_SDF_OPTIONS := -compute_unused_arcs

# Arguments: netlist, delay file, timing check report, status file, end in
# ticks of 1 ps, plusargs and options. Timing checks are only reported, so a
# flop keeps the value that the delays give it, and the run stops at the
# given time.
TIMED_SIM = $(CURRENT_SIM_TOOL) sim --timescale 1ns/1ps --threads 1 --build-threads 1 \
            --top itabirite_rdc_tb --top activity_window $(CURRENT_SIM_MODELS) $(1) tb/itabirite_rdc_tb.sv \
            tb/activity_window.sv -sdf max:itabirite_rdc_tb.dut=$(2) -tchk_report $(3) +no_notifier \
            --status $(4) --status-ended -timeout $(5) $(6)

# The zero-delay workload stopped at a time. Arguments: netlist, status
# file, end in ticks of 1 ps, plusargs and options
CURRENT_SIM_UNTIL = $(call CURRENT_SIM,$(1),--status $(2) --status-ended -timeout $(3) $(4))

# A stopped run exits 1, so its end is read from the status file instead,
# which gives the time of its last event up to the stop. A zero-delay run
# can end 100 ps short, a timed one ends on the tick. Arguments: status
# file, end in ticks
TIMED_ENDED = awk -v end=$(2) '$$1 == "timeout" && $$2 <= end && $$2 > end - 10000 { found = 1 } END { exit !found }' $(1)

# Every cell of the netlist took its delays. Argument: log
TIMED_ANNOTATED = grep -q 'cells \([0-9]*\)/\1 matched (0 not found' $(1)
