# ============================================================================
# half_cycle.tcl  Transfers between the edges of one clock
# ============================================================================

# Worst slack of each transfer inside the block from one edge of a clock to
# its other edge, as a dict keyed by launch edge, capture edge and delay (max
# for setup and recovery, min for hold and removal), each holding the slack
# in ns, the check and the endpoint. Port paths are left out, because their
# budgets count from the chip's own edges. A latch's own D pin is no
# endpoint here either, because an open latch passes late data on, and its
# path continues from the latch.
proc half_cycle_slacks {clock} {
  set clock [get_clocks $clock]
  set found {}
  foreach {from to} {rise fall fall rise} {
    foreach delay {max min} {
      set ends [find_timing_paths -${from}_from $clock -${to}_to $clock -path_delay $delay \
        -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
      foreach end $ends {
        set start [get_property $end startpoint]
        set stop  [get_property $end endpoint]
        if {[$end is_latch_check] || [$start is_top_level_port] || [$stop is_top_level_port]} {
          continue
        }
        set slack [get_property $end slack]
        if {![dict exists $found [list $from $to $delay]] \
            || $slack < [lindex [dict get $found [list $from $to $delay]] 0]} {
          dict set found [list $from $to $delay] \
            [list $slack [$end check_role] [get_full_name $stop]]
        }
      }
    }
  }
  return $found
}

# The phase of the clock at its pin that a transfer needs: setup from the
# rising to the falling edge and hold from the falling to the rising edge
# take the high phase, the other two the low phase.
proc half_cycle_phase {from delay} {
  expr {($from eq "rise") == ($delay eq "max") ? "high" : "low"}
}

# Least high and low phase at the clock pin, in ns, that leaves every
# half-cycle transfer its slack: half the period less the worst slack of
# the transfers that need the phase. A phase that no transfer needs is
# left out.
proc half_cycle_pulses {clock} {
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set pulses {}
  dict for {key value} [half_cycle_slacks $clock] {
    lassign $key from to delay
    set phase [half_cycle_phase $from $delay]
    set need  [expr {$half - [lindex $value 0]}]
    if {![dict exists $pulses $phase] || $need > [dict get $pulses $phase]} {
      dict set pulses $phase $need
    }
  }
  return $pulses
}
