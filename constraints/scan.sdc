# ============================================================================
# scan.sdc  Scan chain ports in shift mode
# ============================================================================

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# Chains 0 to 15 on clk, 16 and 17 on pclk
# ----------------------------------------------------------------------------

# A quarter of the clock's period is left outside on each side, 10 ns in
# shift mode. The neighbour's lock-up latch launches its scan_out on the
# falling edge, so scan_in counts from that edge and keeps the quarter
# period between the outside share and the capturing rising edge, as the
# abutment gives it. The outputs count from the rising edge that captures
# them in the neighbour. The layout times the chains at the functional
# periods, where the same shares apply.
set clk_scan_outside  [expr {0.25 * [get_property [get_clocks clk] period]}]
set pclk_scan_outside [expr {0.25 * [get_property [get_clocks pclk] period]}]

set clk_scan_in   {}
set clk_scan_out  {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend clk_scan_in  "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$clk_outside  -clock_fall -max $clk_scan_outside  [get_ports $clk_scan_in]
set_input_delay  {*}$clk_outside  -clock_fall -min 0.0                [get_ports $clk_scan_in]
set_output_delay {*}$clk_outside  -max $clk_scan_outside  [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside  -min 0.0                [get_ports $clk_scan_out]

set_input_delay  {*}$pclk_outside -clock_fall -max $pclk_scan_outside [get_ports {scan_in[16] scan_in[17]}]
set_input_delay  {*}$pclk_outside -clock_fall -min 0.0                [get_ports {scan_in[16] scan_in[17]}]
set_output_delay {*}$pclk_outside -max $pclk_scan_outside [get_ports {scan_out[16] scan_out[17]}]
set_output_delay {*}$pclk_outside -min 0.0                [get_ports {scan_out[16] scan_out[17]}]
