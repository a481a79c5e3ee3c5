# ============================================================================
# report_clocks.tcl  Insertion delay and skew by clock and corner
# ============================================================================

# A sink's latency is its clock pin's arrival midway between the early and
# the late path, from the clock edge that reaches it; the insertion delay is
# the latest late arrival. Registers, lock-up latches and SRAM clock pins all
# count as sinks, and the mean is the mean register arrival, which leaves the
# SRAMs out. The stage's own wires are timed, so sign-off's figure differs by
# the extraction (make check-clocks gives it).
source flow/clock_arrival.tcl

proc sink_latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  set found {}
  foreach {- clock mark early late} [regexp -all -inline {\((\S+) ([\^v])\) r (-?[0-9.]+[0-9]):(-?[0-9.]+[0-9])} $text] {
    set edge [expr {$mark eq "^" ? 0.0 : [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 1]]}]
    lappend found $clock [expr {($early + $late) / 2 - $edge}] [expr {$late - $edge}]
  }
  return $found
}

set sinks [all_registers -clock_pins]
set clock_report [open $::env(REPORTS)/[file tail $::env(STAGE_OUT)]_clocks.rpt w]
puts $clock_report [format "%-6s %-5s %6s %8s %8s %8s %8s %10s %10s" clock corner sinks "min ns" "mean ns" "max ns" "skew ns" "insertion" "SRAM ns"]
foreach corner [lmap scene [sta::scenes] { $scene name }] {
  set times {}
  set latest {}
  set srams {}
  foreach pin $sinks {
    foreach {clock middle late} [sink_latency $pin $corner] {
      dict lappend times $clock $middle
      dict set latest $clock [expr {[dict exists $latest $clock] ? max($late, [dict get $latest $clock]) : $late}]
      if {[string match */A_CLK [get_full_name $pin]]} {
        dict lappend srams $clock $middle
      }
    }
  }
  dict for {clock values} $times {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [lindex [mean_register_arrival $clock $corner] 0]
    set sram "-"
    if {[dict exists $srams $clock]} {
      set sram [format "%.3f-%.3f" [tcl::mathfunc::min {*}[dict get $srams $clock]] [tcl::mathfunc::max {*}[dict get $srams $clock]]]
    }
    set line [format "%-6s %-5s %6d %8.3f %8.3f %8.3f %8.3f %10.3f %10s" $clock $corner [llength $values] \
      $low $mean $high [expr {$high - $low}] [dict get $latest $clock] $sram]
    puts $clock_report $line
    puts "CLOCK $line"
  }
}
close $clock_report
