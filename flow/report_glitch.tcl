# ============================================================================
# report_glitch.tcl  Nets where a glitch is a failure
# ============================================================================

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Design and functional constraints at the slow corner
# ----------------------------------------------------------------------------

foreach library $::env(GLITCH_LIBS) {
  read_liberty $library
}
read_db $::env(STAGE_IN)

set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

source flow/glitch_nets.tcl

set counts [find_glitch_victims $::env(GLITCH_RESET_SYNC) $::env(GLITCH_PORTS)]
write_glitch_victims $::env(GLITCH_OUT) $counts
puts "GLITCH written to $::env(GLITCH_OUT)"
