# ============================================================================
# constraints.tcl  Constraints as the layout stages read them
# ============================================================================

# The layout times the functional clocks with the scan ports constrained and
# scan_en and test_mode left free, so that the shift paths get setup and hold
# repair as well. Sign-off then holds the two ports in each mode.
proc read_constraints {} {
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
