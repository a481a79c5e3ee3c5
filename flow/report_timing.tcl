# ============================================================================
# report_timing.tcl  Slack summary and worst paths by unit
# ============================================================================

set reports $::env(REPORTS)
set stage   [file tail $::env(STAGE_OUT)]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt

# ----------------------------------------------------------------------------
# Critical endpoints by unit
# ----------------------------------------------------------------------------

# Endpoints within half a nanosecond of failing, by the units that start and
# end their worst path. A unit is the register's instance path up to two
# levels (u_canceller.u_neighbor_a), with generate indexes folded.
proc unit_of {pin} {
  set name  [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  set parts [lrange [split [lindex [split $name /] 0] .] 0 end-1]
  if {![llength $parts]} {
    return top
  }
  regsub -all {\[[0-9]+\]} [join [lrange $parts 0 1] .] {[*]} unit
  return $unit
}

set units {}
set worst {}
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.5]
foreach path $ends {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  dict incr units $key
  if {![dict exists $worst $key]} {
    dict set worst $key [get_property $path slack]
  }
}
set rows {}
dict for {key count} $units {
  lappend rows [list [dict get $worst $key] $count $key]
}
set table [open $reports/${stage}_units.rpt w]
puts $table [format "%10s %9s  %s" "worst ns" endpoints "start unit -> end unit"]
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack count key
  puts $table [format "%10.3f %9d  %s" $slack $count $key]
}
close $table
puts "TIMING endpoints under 0.5 ns [llength $ends]"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

set budgets [open $reports/${stage}_ports.rpt w]
foreach {label ports direction} {
  front_end   {fe_data_* fe_valid}                      in
  frequency   {fe_freq*}                                out
  demodulator {dm_*}                                    out
  sync_in     {sync_in*}                                in
  sync_out    {sync_out*}                               out
  apb_in      {psel penable pwrite paddr* pwdata*}      in
  apb_out     {prdata* pready pslverr}                  out
} {
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set paths [find_timing_paths -path_delay max $side [get_ports $ports] -group_path_count 1]
  if {[llength $paths]} {
    puts $budgets [format "%-12s %8.3f" $label [get_property [lindex $paths 0] slack]]
  } else {
    puts $budgets [format "%-12s %8s" $label none]
  }
}
close $budgets
