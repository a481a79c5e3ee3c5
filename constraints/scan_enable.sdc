# ============================================================================
# scan_enable.sdc  Scan enable budget in shift mode
# ============================================================================

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Budget
# ----------------------------------------------------------------------------

# scan_en changes at a shift edge and reaches the pin within the window
# below, counted from the mean register arrival. The instance passes it on
# to scan_en_out within the feed-through delays, so that a stacked neighbor
# sees it within its own window at 0.6 ns of skew either way.
set scan_en_earliest 0.0
set scan_en_latest   10.0
set feed_least       0.6
set feed_most        3.0

# ----------------------------------------------------------------------------
# Scan enable on the sample clock
# ----------------------------------------------------------------------------

set_input_delay {*}$clk_outside -min $scan_en_earliest [get_ports scan_en]
set_input_delay {*}$clk_outside -max $scan_en_latest   [get_ports scan_en]

# The APB side's enable pins take the change as a crossing from clk. It is
# bounded to half the shift period from the clk edge, as the sample side's
# falling-edge flops are, which the in-phase shift clocks allow. The
# crossing keeps no hold check. The APB side's registers are clocked ahead
# of the sample side's mean arrival, so the change comes after their edge.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Feed-through to the north pin
# ----------------------------------------------------------------------------

# The output delays hold the pin-to-pin delay to the feed-through window
# for any arrival in the input window. They give the clock uncertainty
# back, since the timer charges it to this path, which no register of the
# instance captures.
set shift_period [get_property [get_clocks clk] period]
set_output_delay {*}$clk_outside -max [expr {$shift_period - 1.2 - $scan_en_latest - $feed_most}] \
  [get_ports scan_en_out]
set_output_delay {*}$clk_outside -min [expr {0.05 - $scan_en_earliest - $feed_least}] \
  [get_ports scan_en_out]
