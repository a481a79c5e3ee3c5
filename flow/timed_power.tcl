# ============================================================================
# timed_power.tcl  Workload power of several activity files at one corner
# ============================================================================

set_thread_count $::env(THREADS)

set corner $::env(TIMED_CORNER)

# ----------------------------------------------------------------------------
# Design, wires and constraints
# ----------------------------------------------------------------------------

foreach library $::env(TIMED_LIBS) {
  read_liberty $library
}
foreach lef $::env(TIMED_LEFS) {
  read_lef $lef
}
read_def $::env(TIMED_DEF)

set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(TIMED_SPEF)

# ----------------------------------------------------------------------------
# Power of each activity file
# ----------------------------------------------------------------------------

set file [open $::env(POWER_LIB_SUMS)]
set sums [split [string trim [read $file]] \n]
close $file

set report [open $::env(TIMED_OUT).tmp w]
puts $report "POWER $corner"
foreach library $::env(TIMED_LIBS) {
  set line [lsearch -inline -regexp $sums "\\s[file tail $library]\$"]
  if {$line eq ""} {
    error "POWER $corner: $library has no checksum in $::env(POWER_LIB_SUMS)"
  }
  puts $report "LIBRARY [file tail $library] sha256 [lindex $line 0]"
}

# The SRAMs are read apart, since they draw their access energy in bursts
set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
if {![llength $memories]} {
  error "POWER $corner: no SRAM instance"
}

# Every file names every pin of the same netlist, so each reading replaces
# the last one's activity on every pin.
foreach entry $::env(TIMED_ACTIVITY) {
  lassign [split $entry =] name path
  read_saif -scope $::env(TIMED_SCOPE) $path

  with_output_to_variable text { report_activity_annotation }
  set annotated 0
  set missing 0
  foreach line [split $text \n] {
    if {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} {
      set missing $count
    } elseif {[regexp {^\s*(vcd|saif)\s+(\d+)} $line -> source count]} {
      incr annotated $count
    }
  }
  if {$annotated + $missing == 0} {
    error "POWER $corner $name: no pin counted in the activity report"
  }

  set scene [sta::cmd_scene]
  lassign [sta::design_power $scene] internal switching leakage total
  set sram 0.0
  foreach memory $memories {
    set sram [expr {$sram + [lindex [sta::instance_power $memory $scene] 3]}]
  }
  set line [format "READING %s internal %.6f switching %.6f leakage %.6f total %.6f sram %.6f mW annotated %.4f of %d pins from %s" \
    $name [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] \
    [expr {$sram * 1e3}] \
    [expr {double($annotated) / ($annotated + $missing)}] [expr {$annotated + $missing}] $path]
  puts $report $line
  puts $line
}
puts $report END
close $report
file rename -force $::env(TIMED_OUT).tmp $::env(TIMED_OUT)
