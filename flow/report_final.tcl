# ============================================================================
# report_final.tcl  Routed timing of one mode at one corner
# ============================================================================

source flow/setup.tcl

read_db $::env(STAGE_IN)
read_routed_parasitics $::env(STAGE_OUT)

# The mode's constraints as sign-off reads them, test controls held, with
# the port budgets counted from the routed tree.
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(STAGE_OUT)_$corner.spef
}

# ----------------------------------------------------------------------------
# Slack by check
# ----------------------------------------------------------------------------

# Recovery and removal end on the registers' asynchronous reset pins, setup
# and hold on every other check.
set mode    $::env(MODE)
set corner  [lindex $corners 0]
set reports $::env(REPORTS)
set stage   [file tail $::env(STAGE_OUT)]
set resets  [get_pins -hierarchical */RESET_B]

proc worst_by_check {delay resets} {
  set data  1e9
  set reset 1e9
  set paths [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1]
  foreach path $paths {
    set slack [get_property $path slack]
    if {[string match */RESET_B [get_full_name [get_property $path endpoint]]]} {
      set reset [expr {min($reset, $slack)}]
    } else {
      set data [expr {min($data, $slack)}]
    }
  }
  return [lmap slack [list $data $reset] { expr {$slack < 1e9 ? [format %7.3f $slack] : "   none"} }]
}

lassign [worst_by_check max $resets] setup recovery
lassign [worst_by_check min $resets] hold removal
set line [format "TIMING %-5s %-4s setup WNS %s TNS %9.3f   hold WNS %s TNS %9.3f   recovery WNS %s   removal WNS %s" \
  $mode $corner $setup [total_negative_slack -max] $hold [total_negative_slack -min] $recovery $removal]
set summary [open $reports/$stage.rpt w]
puts $summary $line
close $summary
puts $line

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup.rpt
report_checks -path_delay max -to $resets -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/${stage}_recovery.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt

source flow/report_clocks.tcl

# Scan enable tree, timed in shift alone
if {$mode eq "shift"} {
  source flow/report_scan_enable.tcl
}
