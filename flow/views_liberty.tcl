# ============================================================================
# views_liberty.tcl  Timing model of the macro at one corner
# ============================================================================

set_thread_count $::env(THREADS)
source flow/views_banner.tcl
source flow/parasitics.tcl
source flow/clock_arrival.tcl

set corner $::env(VIEW_CORNER)

# One corner alone, since with several loaded every model takes the slow
# corner's clock-to-output.
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db   $::env(STAGE_IN)
read_spef $::env(VIEWS_SPEF)

# ----------------------------------------------------------------------------
# Functional clocks without port drivers
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/views.sdc
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Mean register arrival, which the port budgets count from
set arrivals {}
foreach clock {clk pclk} {
  lassign [mean_register_arrival $clock] mean count
  lappend arrivals [format "%s %.3f ns" $clock $mean]
  puts [format "LATENCY %s %s %.4f ns over %d registers" $corner $clock $mean $count]
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(TOP) $::env(STAGE_OUT)

set scale 1.0
set side [lindex [split $corner _] 0]
if {[dict exists $capacitance_scales $side]} {
  set scale [dict get $capacitance_scales $side]
}
set libraries [join [lmap library $::env(VIEWS_LIBS) {file tail $library}] { and }]

replace_header $::env(STAGE_OUT) {^library \(} [view_banner $::env(STAGE_OUT) \
  "Timing model of the read channel macro" flow/views_liberty.tcl [list \
  "Corner $corner, timed alone from $libraries of the platform, with routed wires extracted as sign-off extracts them, at $scale times nominal capacitance and with the technology LEF's via resistances." \
  "Clock latency: the chip balances its clock tree against the mean register arrival, from which the port budgets of the integration SDC count. It is the mean, over the flip-flops and latches of a clock with the SRAM clock pins left out, of the clock arrival midway between early and late after an ideal edge at the clock pin. At this corner the mean register arrival is [join $arrivals { and }]. The clock tree path arcs give the earliest and latest register or SRAM clock pin without derates." \
  "Constraints: the functional clocks with scan_en and test_mode left free, so that the model holds the scan arcs and the two feed-throughs as well. The port drivers are left out, because the chip times its own."] liberty]
