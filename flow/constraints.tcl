# ============================================================================
# constraints.tcl  Constraints as the layout stages read them
# ============================================================================

# The layout times the functional clocks with the scan ports constrained and
# scan_en and test_mode left free, so that the shift paths get setup and hold
# repair as well. Sign-off then holds test_mode in each mode, and scan_en in
# the functional mode.
proc read_constraints {} {
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }

  # scan_en counts from the mean register arrival of clk at the functional
  # periods, so that its tree is built for arrival at the earliest capture,
  # a falling-edge flop half a clk period after the edge. The APB side's
  # enable pins take it under the crossing bound.
  set clk_outside [at_mean_arrival clk]
  set_input_delay {*}$clk_outside 0.0 [get_ports scan_en]

  # The feed-through aims at 0.6 to 2.5 ns, inside the shift budget's 0.6 to
  # 3.0 ns. The output delays give the clock uncertainty back, since the
  # timer charges it to a path that no register captures.
  set period [get_property [get_clocks clk] period]
  set_output_delay {*}$clk_outside -max [expr {$period - 0.1875 - 2.5}] [get_ports scan_en_out]
  set_output_delay {*}$clk_outside -min [expr {0.05 - 0.6}] [get_ports scan_en_out]
}
