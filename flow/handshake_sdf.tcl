# ============================================================================
# handshake_sdf.tcl  Delays of one routed instance at one corner
# ============================================================================

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Routed netlist and its parasitics
# ----------------------------------------------------------------------------

foreach lef $::env(HANDSHAKE_LEFS) {
  read_lef $lef
}
foreach library $::env(HANDSHAKE_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDSHAKE_NETLIST)
link_design $::env(HANDSHAKE_TOP)
read_spef $::env(HANDSHAKE_SPEF)
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------------

foreach sdc $::env(HANDSHAKE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The simulation takes the corner's own delays. On-chip variation is a
# margin of the timing checks and stays out of them.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

write_sdf -digits 4 {*}$::env(HANDSHAKE_SDF_OPTIONS) $::env(HANDSHAKE_SDF)
