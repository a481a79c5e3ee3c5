# ============================================================================
# timed_sdf.tcl  Delays of the routed netlist at one corner
# ============================================================================

set_thread_count $::env(THREADS)

foreach library $::env(TIMED_LIBS) {
  read_liberty $library
}
read_verilog $::env(TIMED_NETLIST)
link_design $::env(TIMED_TOP)
read_spef $::env(TIMED_SPEF)
report_parasitic_annotation

foreach sdc $::env(TIMED_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The run takes the corner's own delays, without the derating of the
# timing checks.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

write_sdf -digits 4 {*}$::env(TIMED_SDF_OPTIONS) $::env(TIMED_SDF)
