# ============================================================================
# shift.sdc  Scan shift mode clocks and test settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 1.2  [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Test mode is set before a test, with the clocks stopped, and takes the
# resets straight from the pins. scan_en is timed as an input, since it
# changes at a shift edge (scan_enable.sdc).
set_case_analysis 1 [get_ports test_mode]
