# ============================================================================
# check_clocks.tcl  Clock insertion delay, skew and slew at one corner
# ============================================================================

set corner $::env(CLOCKS_CORNER)
set mode   $::env(CLOCKS_MODE)
set report $::env(CLOCKS_REPORT)
set label  "$corner $mode"
file delete -force $report.arrival

set failures {}
proc fail {message} {
  global failures label
  lappend failures $message
  puts "FAIL  check-clocks $label: $message"
}

# ----------------------------------------------------------------------------
# Views, constraints and parasitics
# ----------------------------------------------------------------------------

source flow/parasitics.tcl
source flow/clock_arrival.tcl

define_corners $corner
foreach lib $::env(CLOCKS_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(STAGE_IN)

# The clock pins take an ideal edge, as the Liberty views time them, so the
# constraints are read without their port drivers.
foreach sdc $::env(CLOCKS_SDC) {
  set file [open $sdc]
  set text [read $file]
  close $file
  set copy $report.[file tail $sdc]
  set file [open $copy w]
  puts -nonewline $file [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
  close $file
  read_sdc $copy
}

# Insertion delay is a nominal figure, so the OCV derates of the SDC are
# taken off for this check.
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set_propagated_clock [all_clocks]

# Routed wires take the corner's file of sign-off's extraction, which the
# make target writes from the layout's DEF. Global routes and a placement
# alone give the flow's estimate at the corner's capacitance scale.
set routed 0
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {!$guided && [llength [$net getGuides]]} {
    set guided 1
  }
}
if {$routed} {
  set spef $::env(CLOCKS_SPEF_STEM)_$corner.spef
  if {![file exists $spef]} {
    fail "the layout is routed and $spef is missing"
    puts "FAIL  check-clocks $label: 1 failures"
    exit 1
  }
  read_spef -corner $corner $spef
  set parasitics "extracted as sign-off extracts them ([file tail $spef])"
} else {
  set_corner_wire_rc
  if {$guided} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global routes"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
}

# The timer applies the tighter of an SDC limit and the Liberty one, so the
# SDC is only read here to say which of them sets the figure.
set sdc_limits {}
foreach sdc $::env(CLOCKS_SDC) {
  set handle [open $sdc]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_max_transition\s} $line]} {
      lappend sdc_limits [string trim $line]
    }
  }
  close $handle
}
set limit_source [expr {[llength $sdc_limits] ? "SDC ([join $sdc_limits {; }]) or Liberty" : "Liberty max_transition (no SDC limit)"}]

# ----------------------------------------------------------------------------
# Clock tree walk
# ----------------------------------------------------------------------------

# From the clock's source port through buffers, inverters and clock gates to
# the register and SRAM clock pins. Each pin carries the inversion parity of
# its path. Any other cell on the way fails the check, because the latency
# at its far side could not be read.
proc walk_tree {clock} {
  set port   [get_property $clock sources]
  set tree   [list [list $port 0 port]]
  set sinks  {}
  set cells  {buffer 0 inverter 0 gate 0}
  set odd    {}
  set direct 0
  set queue  [list [list [get_nets -of_objects $port] 0]]
  set seen   {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      lappend tree [list $load $parity [get_property $cell ref_name]]
      if {[get_property $load is_register_clock]} {
        lappend sinks [list $load $parity]
        continue
      }
      if {[get_property $cell is_inverter]} {
        set kind inverter
      } elseif {[get_property $cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $cell is_clock_gate] && [get_property $load is_clock]} {
        set kind gate
      } else {
        lappend odd "[get_full_name $load] ([get_property $cell ref_name])"
        continue
      }
      dict incr cells $kind
      set next [expr {$kind eq "inverter" ? !$parity : $parity}]
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend tree [list $output $next [get_property $cell ref_name]]
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ne ""} {
          lappend queue [list $output_net $next]
        }
      }
    }
  }
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    if {[get_property $load is_register_clock]} {
      incr direct
    }
  }
  return [list $tree $sinks $cells $odd [dict keys $seen] $direct]
}

# Late and early latency of the source edge that triggers the register,
# from the arrival of the edge that reaches its pin. Clocks have the default
# waveform, so a falling source edge comes half a period in.
proc sink_latency {pin parity falling half_period} {
  set pin_edge [expr {$parity ^ $falling ? "fall" : "rise"}]
  set offset   [expr {$falling ? $half_period : 0.0}]
  return [list [expr {[get_property $pin arrival_max_$pin_edge] - $offset}] \
               [expr {[get_property $pin arrival_min_$pin_edge] - $offset}]]
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

set insertion_limit $::env(CLOCKS_INSERTION_NS)
set skew_limit      $::env(CLOCKS_SKEW_NS)
set sample_clock    $::env(CLOCKS_SAMPLE)

set pins_file [open $report.pins w]
set arrival_file [open $report.arrival.new w]
puts $pins_file [format "%-8s %-60s %-32s %7s %7s" clock pin cell rise_ns fall_ns]
set tree_nets {}

foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  lassign [walk_tree $clock] tree sinks cells odd nets direct
  lappend tree_nets {*}$nets
  set half [expr {[get_property $clock period] / 2.0}]

  foreach entry $odd {
    fail "$name reaches $entry, which is neither buffer, inverter, clock gate nor register"
  }

  # Every register on this clock must have been reached by the walk
  set expected [llength [all_registers -clock $clock -clock_pins]]
  if {[llength $sinks] != $expected} {
    fail "$name walk reached [llength $sinks] clock pins, the timer has $expected"
  }
  set falling {}
  foreach pin [all_registers -fall_clock $clock -clock_pins] {
    dict set falling [get_full_name $pin] 1
  }

  set latencies {}
  set latest    ""
  set earliest  ""
  foreach sink $sinks {
    lassign $sink pin parity
    lassign [sink_latency $pin $parity [dict exists $falling [get_full_name $pin]] $half] late early
    if {$latest eq "" || $late > $latest} {
      set latest    $late
      set worst_pin [get_full_name $pin]
    }
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
      set best_pin [get_full_name $pin]
    }
    lappend latencies $late
  }
  if {![llength $latencies]} {
    fail "$name reaches no register"
    continue
  }

  # Skew takes the late latency of the latest pin against the early latency
  # of the earliest, as the timer's own latency report does. The mean is the
  # mean register arrival, which the Liberty views state.
  lassign [mean_register_arrival $name] mean registers
  set skew [expr {$latest - $earliest}]
  puts [format "CLOCKS %s %s: insertion max %.3f mean %.3f min %.3f ns, skew %.3f ns, %d sinks, %d buffers, %d inverters, %d gates" \
    $label $name $latest $mean $earliest $skew [llength $sinks] \
    [dict get $cells buffer] [dict get $cells inverter] [dict get $cells gate]]
  puts "CLOCKS $label $name: latest $worst_pin, earliest $best_pin"
  puts [format "CLOCKS %s %s: mean register arrival %.4f ns over %d registers" $label $name $mean $registers]
  puts $arrival_file [format "%s %.4f %d" $name $mean $registers]

  if {$name eq $sample_clock} {
    if {[dict get $cells buffer] == 0 || $direct > 0} {
      fail "$name has no clock tree: [dict get $cells buffer] buffers, $direct register clock pins on the port's net"
    }
    if {$latest > $insertion_limit} {
      fail [format "%s insertion delay %.3f ns over %.3f ns at %s" $name $latest $insertion_limit $worst_pin]
    }
    if {$skew > $skew_limit} {
      fail [format "%s skew %.3f ns over %.3f ns (%s to %s)" $name $skew $skew_limit $best_pin $worst_pin]
    }
  }

  foreach entry $tree {
    lassign $entry pin parity cell
    puts $pins_file [format "%-8s %-60s %-32s %7.3f %7.3f" $name [get_full_name $pin] $cell \
      [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  }
}
close $pins_file
close $arrival_file

if {![llength [get_clocks -quiet $sample_clock]]} {
  fail "the constraints define no clock $sample_clock"
}

# ----------------------------------------------------------------------------
# Slew on every clock tree net
# ----------------------------------------------------------------------------

# The timer's own check gives the worst pin of each net against its limit.
# A net without a limit, or a report that cannot be read, fails.
set scratch $report.net
set worst_slack ""
set worst_line  ""
foreach net_name [lsort -unique $tree_nets] {
  report_check_types -max_slew -verbose -no_line_splits -digits 3 -net $net_name > $scratch
  set handle [open $scratch]
  set text [read $handle]
  close $handle
  if {![regexp -line {^Pin\s+(\S+)} $text -> pin]
      || ![regexp -line {^max slew\s+(-?[0-9.]+)} $text -> limit]
      || ![regexp -line {^slew\s+(-?[0-9.]+)} $text -> slew]
      || ![regexp -line {^Slack\s+(-?[0-9.]+)} $text -> slack]} {
    fail "no slew limit read for clock net $net_name"
    continue
  }
  if {$slack < 0} {
    fail "slew $slew ns over the limit $limit ns at $pin"
  }
  if {$worst_slack eq "" || $slack < $worst_slack} {
    set worst_slack $slack
    set worst_line  "worst slew $slew ns against $limit ns at $pin"
  }
}
file delete $scratch
puts "CLOCKS $label slew: [llength [lsort -unique $tree_nets]] nets, $worst_line, limit from $limit_source"
puts "CLOCKS $label parasitics $parasitics"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# The arrivals are kept only from a session that ran to its end
file rename -force $report.arrival.new $report.arrival
if {[llength $failures]} {
  puts "FAIL  check-clocks $label: [llength $failures] failures"
  exit 1
}
puts "PASS  check-clocks $label"
