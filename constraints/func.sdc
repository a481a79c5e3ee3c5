# ============================================================================
# func.sdc  Functional mode clocks and test settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 6.25 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

set_clock_uncertainty -setup 0.1875 [get_clocks clk]
set_clock_uncertainty -setup 0.6    [get_clocks pclk]
set_clock_uncertainty -hold  0.05   [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan and the reset bypass are off in functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
