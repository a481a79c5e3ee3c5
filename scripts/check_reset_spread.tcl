# ============================================================================
# check_reset_spread.tcl  Arrival spread of presetn over the pclk domain
# ============================================================================

set corner $::env(SPREAD_CORNER)
set limit  $::env(SPREAD_LIMIT_NS)

foreach lib $::env(SPREAD_LIBS) {
  read_liberty $lib
}
read_db $::env(SPREAD_DB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPREAD_SPEF)

# A falling presetn reaches the pclk registers through the reset tree and
# through the logic of every flop that it clears. The clear arcs are off by
# default, so they are turned on, and the pin is timed from zero.
set sta_preset_clear_arcs_enabled 1
set_input_delay 0.0 -clock pclk [get_ports presetn]

# ----------------------------------------------------------------------------
# Earliest and latest arrival at a pclk register or clock gate
# ----------------------------------------------------------------------------

set arrivals {}
foreach delay {max min} {
  with_output_to_variable text {
    report_checks -fall_from [get_ports presetn] -path_delay $delay -unconstrained \
      -group_path_count 100000 -endpoint_path_count 1 -format end -digits 4
  }
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {group (\S+)$} $line - group]} {
      continue
    }
    if {$group ni {pclk **clock_gating_default**}} {
      continue
    }
    if {[regexp {^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line - endpoint kind - actual -]
        && $kind ni {input output}} {
      lappend arrivals $delay $endpoint $actual
    }
  }
}

# Reset pins of the pclk registers
foreach pin [get_pins -of_objects [all_registers -clock pclk] -filter "name==RESET_B"] {
  set late  [get_property $pin arrival_max_fall]
  set early [get_property $pin arrival_min_fall]
  if {[string is double -strict $late] && $late > -1e9} {
    lappend arrivals max [get_full_name $pin] $late
    lappend arrivals min [get_full_name $pin] $early
  }
}

set counts [dict create max 0 min 0]
foreach {delay - -} $arrivals {
  dict incr counts $delay
}
if {[dict get $counts max] == 0 || [dict get $counts min] == 0} {
  puts "FAIL  check-reset-spread $corner: no arrival of presetn at a pclk register"
  exit 1
}

set latest   {}
set earliest {}
foreach {delay endpoint actual} $arrivals {
  if {$delay eq "max" && ($latest eq "" || $actual > [lindex $latest 1])} {
    set latest [list $endpoint $actual]
  }
  if {$delay eq "min" && ($earliest eq "" || $actual < [lindex $earliest 1])} {
    set earliest [list $endpoint $actual]
  }
}
set spread [expr {[lindex $latest 1] - [lindex $earliest 1]}]
puts [format "spread: %s, %d pins, earliest %.3f ns at %s, latest %.3f ns at %s, spread %.3f ns, limit %.3f ns" \
  $corner [dict get $counts max] [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 1] [lindex $latest 0] $spread $limit]
if {$spread >= $limit} {
  puts "FAIL  check-reset-spread $corner"
  exit 1
}
puts "PASS  check-reset-spread $corner"
