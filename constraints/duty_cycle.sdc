# ============================================================================
# duty_cycle.sdc  Duty-cycle window of clk on its half-cycle transfers
# ============================================================================

# ----------------------------------------------------------------------------
# Window at the clk pin
# ----------------------------------------------------------------------------

# The high phase of clk may be 45% to 52.5% of the period at the pin, so the
# high phase can come 0.3125 ns and the low phase 0.15625 ns short of half a
# period at 160 MHz. Transfers between the two edges of clk carry that
# shortfall as extra uncertainty. An uncertainty between clock edges
# replaces the clock's own, so each value holds the period's 0.1875 ns of
# setup or 0.05 ns of hold uncertainty as well. Transfers on one edge keep
# the clock's own uncertainty.
set clk_period     [get_property [get_clocks clk] period]
set clk_high_short [expr {(0.5 - 0.45) * $clk_period}]
set clk_low_short  [expr {(0.525 - 0.5) * $clk_period}]

# ----------------------------------------------------------------------------
# Rising to falling edge
# ----------------------------------------------------------------------------

# Setup and recovery at the falling-edge registers need the high phase, and
# hold there the low phase.
set_clock_uncertainty -setup [expr {0.1875 + $clk_high_short}] -rise_from [get_clocks clk] -fall_to [get_clocks clk]
set_clock_uncertainty -hold  [expr {0.05 + $clk_low_short}]    -rise_from [get_clocks clk] -fall_to [get_clocks clk]

# ----------------------------------------------------------------------------
# Falling to rising edge
# ----------------------------------------------------------------------------

# Setup at the SRAM inputs, the scan ports and the lock-up latches' loads
# needs the low phase, and hold at the SRAM inputs the high phase.
set_clock_uncertainty -setup [expr {0.1875 + $clk_low_short}]  -fall_from [get_clocks clk] -rise_to [get_clocks clk]
set_clock_uncertainty -hold  [expr {0.05 + $clk_high_short}]   -fall_from [get_clocks clk] -rise_to [get_clocks clk]
