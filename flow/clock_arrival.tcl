# ============================================================================
# clock_arrival.tcl  Mean register arrival of a clock
# ============================================================================

# Latency of every flip-flop and latch of a clock, midway between its early
# and late arrival, from the source edge that triggers it: the rising edge,
# or for a falling-edge register the falling edge half a period in. SRAM
# clock pins are left out, because no port path starts or ends at them, and
# clock gates are no registers. Clocks have the default waveform. In a
# session of several corners, name the scene.
proc register_latencies {clock {scene ""}} {
  set clock [lindex [get_clocks $clock] 0]
  set name  [get_full_name $clock]
  set half  [expr {[get_property $clock period] / 2.0}]
  set found {}
  foreach {edge mark offset} [list -rise_clock ^ 0.0 -fall_clock v $half] {
    foreach pin [all_registers $edge $clock -clock_pins] {
      if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
        continue
      }
      set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
      with_output_to_variable text {report_arrival {*}$options -digits 6 $pin}
      set head "($name $mark) r "
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] \
          {%[^:]:%s f %[^:]:%s} rise_early rise_late fall_early fall_late] != 4} {
        error "no arrival of $name $mark at [get_full_name $pin]"
      }
      if {$rise_early ne "---"} {
        dict set found [get_full_name $pin] [expr {($rise_early + $rise_late) / 2.0 - $offset}]
      } else {
        dict set found [get_full_name $pin] [expr {($fall_early + $fall_late) / 2.0 - $offset}]
      }
    }
  }
  return $found
}

# Mean register arrival in ns and the number of registers it is taken over
proc mean_register_arrival {clock {scene ""}} {
  set latencies [register_latencies $clock $scene]
  if {![dict size $latencies]} {
    error "clock $clock reaches no register"
  }
  set values [dict values $latencies]
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
}

# Mean register arrival of each clock as a Liberty view's header states it,
# as a dict of clock and ns. The header's lines are joined first, since the
# banner wraps its sentences.
proc liberty_arrivals {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set end [string first "*/" $text]
  if {[string range $text 0 1] ne "/*" || $end < 0} {
    error "$path has no header comment"
  }
  set header [regsub -all {\s+} [string range $text 2 [expr {$end - 1}]] " "]
  if {![regexp {mean register arrival is ((?:\w+ -?[0-9.]+ ns(?:,| and)? ?)+)\.} $header -> list]} {
    error "$path states no mean register arrival"
  }
  set found {}
  foreach {- clock ns} [regexp -all -inline {(\w+) (-?[0-9.]+) ns} $list] {
    dict set found $clock $ns
  }
  return $found
}
