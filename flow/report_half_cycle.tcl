# ============================================================================
# report_half_cycle.tcl  Half-cycle transfers of clk by kind
# ============================================================================

set_thread_count $::env(THREADS)

foreach library $::env(HALF_LIBS) {
  read_liberty $library
}
read_db $::env(STAGE_IN)
read_spef $::env(HALF_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

source flow/half_cycle.tcl

# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------

# The first rule that matches a path takes it
proc kind_of {end} {
  set start [get_full_name [get_property $end startpoint]]
  set stop  [get_full_name [get_property $end endpoint]]
  if {[$end check_role] in {recovery removal}} {
    return "reset release"
  }
  if {[string match scan_in* $start] || [string match scan_out* $stop]} {
    return "scan ports"
  }
  if {[string match scan_lockup_* $start] || [string match scan_lockup_* $stop]} {
    return "lock-up latches"
  }
  if {[string match *u_macro/* $stop]} {
    return "SRAM inputs"
  }
  if {[string match */SCD $stop]} {
    return "scan links"
  }
  if {[string match *.launch_* $stop]} {
    return "SRAM launch registers"
  }
  return "other"
}

# ----------------------------------------------------------------------------
# Worst transfer of each kind, edge pair and check
# ----------------------------------------------------------------------------

set corner $::env(HALF_CORNER)
set worst {}
set clock [get_clocks clk]
foreach {from to} {rise fall fall rise} {
  foreach delay {max min} {
    foreach end [find_timing_paths -${from}_from $clock -${to}_to $clock -path_delay $delay \
        -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
      set key [list [kind_of $end] $from $to $delay]
      set slack [get_property $end slack]
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack [$end check_role] \
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
    }
  }
}

# The edge filter above misses a lock-up latch's D pin, which the timer
# checks for setup at the latch's opening, falling edge, so the latches are
# read by pin. Their hold check is at the closing, rising edge, which is no
# half-cycle transfer.
set latches [get_cells -quiet scan_lockup_*]
set latch_ends [list \
  rise fall max [find_timing_paths -rise_from $clock -to [get_pins -of_objects $latches -filter "lib_pin_name == D"] \
    -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]]
foreach delay {max min} {
  lappend latch_ends fall rise $delay \
    [find_timing_paths -from [get_pins -of_objects $latches -filter "lib_pin_name == Q"] -rise_to $clock \
      -path_delay $delay -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
}
foreach {from to delay ends} $latch_ends {
  foreach end $ends {
    set key [list "lock-up latches" $from $to $delay]
    set slack [get_property $end slack]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack [$end check_role] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
}

set report [open $::env(HALF_OUT) w]
puts $report [format "%-6s %-22s %-12s %-14s %-5s %9s  %s" corner kind transfer check phase slack path]
foreach key [lsort -index 0 [dict keys $worst]] {
  lassign $key kind from to delay
  lassign [dict get $worst $key] slack role start stop
  set line [format "%-6s %-22s %-12s %-14s %-5s %+9.4f  %s -> %s" $corner $kind "$from->$to" $role \
    [half_cycle_phase $from $delay] $slack $start $stop]
  puts $report $line
  puts "HALF $line"
}
close $report
