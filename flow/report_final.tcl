# ============================================================================
# report_final.tcl  Routed timing of one mode at both corners
# ============================================================================

source flow/setup.tcl
source flow/parasitics.tcl

read_db $::env(STAGE_IN)
read_routed_parasitics $::env(STAGE_OUT)

# The mode's constraints as sign-off reads them, test controls held, with
# the port budgets counted from the routed tree.
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------

set mode    $::env(MODE)
set reports $::env(REPORTS)
set stage   [file tail $::env(STAGE_OUT)]
set summary [open $reports/$stage.rpt w]
foreach corner [lmap scene [sta::scenes] { $scene name }] {
  set line [format "TIMING %-5s %-4s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f" $mode $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  puts $summary $line
  puts $line

  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/${stage}_${corner}_setup.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $reports/${stage}_${corner}_hold.rpt
  report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators \
    > $reports/${stage}_${corner}_limits.rpt
}
close $summary

source flow/report_clocks.tcl
