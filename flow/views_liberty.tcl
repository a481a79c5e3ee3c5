# ============================================================================
# views_liberty.tcl  Timing model of the macro at one corner
# ============================================================================

set_thread_count $::env(THREADS)

# One corner alone, since with several loaded every model takes the slow
# corner's clock-to-output.
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db   $::env(STAGE_IN)
read_spef $::env(VIEWS_SPEF)

# ----------------------------------------------------------------------------
# Functional mode without port drivers
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/views.sdc
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(TOP) $::env(STAGE_OUT)
