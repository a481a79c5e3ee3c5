# ============================================================================
# report_coupling.tcl  Worst slack by unit class with scaled coupling
# ============================================================================

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Design, wires and constraints of one mode at one corner
# ----------------------------------------------------------------------------

foreach library $::env(COUPLING_LIBS) {
  read_liberty $library
}
read_db $::env(STAGE_IN)

set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The file keeps every coupling above the extraction's threshold as a pair,
# and grounds the smaller ones. The timer grounds each pair, scaled by the
# factor: 1 is sign-off's reading, 2 a neighbour that switches the other way
# and 0 one that switches with the victim. It is read after the constraints,
# since a load set later is timed wrongly until the wires are read again.
set factor $::env(COUPLING_FACTOR)
read_spef -coupling_reduction_factor $factor $::env(COUPLING_SPEF)

set mode   $::env(MODE)
set corner $::env(COUPLING_CORNER)
set delay  [expr {$corner eq "slow" ? "max" : "min"}]

source flow/path_classes.tcl

# ----------------------------------------------------------------------------
# Worst path of every endpoint, by class
# ----------------------------------------------------------------------------

set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
if {![llength $ends]} {
  error "COUPLING no timed endpoint in $mode at $corner"
}

# Every check role counts. Recovery and removal run to the reset pins and
# are judged with the rest, in the reset tree class.
set count {}
set negative {}
set total {}
set worst {}
proc note {key slack text} {
  global count negative total worst
  if {![dict exists $count $key]} {
    dict set count $key 0
    dict set negative $key 0
    dict set total $key 0.0
  }
  dict incr count $key
  if {$slack < 0} {
    dict incr negative $key
    dict set total $key [expr {[dict get $total $key] + $slack}]
  }
  dict lappend worst $key [list $slack $text]
}

foreach path $ends {
  set role [$path check_role]
  if {$role in {recovery removal}} {
    set check $role
  } else {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
  }
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set text  "$start -> $end"
  note "$check all" $slack $text
  note "$check [class_of $path]" $slack $text
  if {[matches $start {sync_in*}] || [matches $end {sync_out*}]} {
    note "$check sync_port" $slack $text
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Worst slack, endpoint count, negative count and their sum for each check
# and class, then the worst endpoints of each. The last line tells a
# finished session from one that stopped while writing.
set shown $::env(COUPLING_WORST)
set report [open $::env(COUPLING_OUT) w]
puts $report [format "COUPLING %s %s factor %.2f" $mode $corner $factor]
foreach key [lsort [dict keys $count]] {
  lassign $key check class
  set paths [lsort -real -index 0 [dict get $worst $key]]
  lassign [lindex $paths 0] least text
  puts $report [format "SLACK %-8s %-12s %+9.3f %8d  %s" $check $class $least [dict get $count $key] $text]
  puts $report [format "NEGATIVE %-8s %-12s %8d %+11.3f" $check $class [dict get $negative $key] \
    [dict get $total $key]]
  foreach path [lrange $paths 0 [expr {$shown - 1}]] {
    lassign $path slack text
    puts $report [format "WORST %-8s %-12s %+9.3f  %s" $check $class $slack $text]
  }
}
puts $report "COUPLING end [llength $ends] paths"
close $report
puts "COUPLING written to $::env(COUPLING_OUT)"
