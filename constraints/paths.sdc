# ============================================================================
# paths.sdc  Resets, clock crossings and the SRAM read path
# ============================================================================

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets assert asynchronously and are released through synchronizers
# (or straight from the pin in test mode), so only their wire is bounded.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# No hold check is owed to a pin that the synchronizers sample.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

# The handshake moves flags through two-flop synchronizers and holds its words
# until the far side has seen the flag, so each crossing wire must settle
# within one sample clock period.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The same bound applies from the sample side back to the APB side.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks have no fixed phase, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Likewise from the sample side back to the APB side.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# SRAM read data
# ----------------------------------------------------------------------------

set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"]

# Read data settles 5.2 ns after the SRAM clock at the slow corner and is
# captured on the second edge after the read. Two assertions of the delay
# line check in simulation that the capture register loads only then and
# that the SRAM sees no access in between.
set_multicycle_path 2 -setup -from $srams
# The hold check stays at the launching edge.
set_multicycle_path 1 -hold -from $srams
