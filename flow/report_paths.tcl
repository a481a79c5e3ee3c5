# ============================================================================
# report_paths.tcl  Worst paths and near-critical endpoints by unit class
# ============================================================================

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Design, wires and constraints of one mode at one corner
# ----------------------------------------------------------------------------

foreach library $::env(PATHS_LIBS) {
  read_liberty $library
}
read_db $::env(STAGE_IN)
read_spef $::env(PATHS_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set mode   $::env(MODE)
set corner $::env(PATHS_CORNER)
set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]

# Setup and recovery bind at the slow corner, hold at the fast one.
if {$corner eq "slow"} {
  set delay  max
  set checks {setup recovery}
} else {
  set delay  min
  set checks {hold removal}
}

# Near-critical is a fixed slack for both modes, so that the shift mode's
# long period does not count every bounded reset path.
set margin $::env(PATHS_MARGIN_NS)

# ----------------------------------------------------------------------------
# Unit classes
# ----------------------------------------------------------------------------

source flow/path_classes.tcl

# ----------------------------------------------------------------------------
# Places and stages
# ----------------------------------------------------------------------------

# A pin's place in um from the core's lower left corner
proc place_of {pin} {
  global block dbu core
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    set box [[$block findBTerm $name] getBBox]
  } else {
    set box [[$block findInst [join [lrange [split $name /] 0 end-1] /]] getBBox]
  }
  return [list [expr {([$box xCenter] - [$core xMin]) / $dbu}] [expr {([$box yCenter] - [$core yMin]) / $dbu}]]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# The extent in um of the net that a pin drives
proc net_extent {pin} {
  global block dbu
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$net eq "NULL"} {
    return 0.0
  }
  set box [$net getTermBBox]
  return [expr {([$box dx] + [$box dy]) / $dbu}]
}

# One line for the path, then its largest stage delays. A driver pin's step
# is a cell delay, a load pin's step a wire delay.
proc describe {path count} {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set stages {}
  set wire   0.0
  set previous_pin ""
  set previous_time ""
  foreach point [get_property $path points] {
    set pin  [get_property $point pin]
    set time [get_property $point arrival]
    if {$previous_pin ne ""} {
      set step [expr {$time - $previous_time}]
      if {[$pin is_driver] && ![$pin is_top_level_port]} {
        set cell [get_cells -of_objects $pin]
        lappend stages [list $step [format "cell %-18s %-16s drives %5.0f um" \
          [get_property $cell ref_name] [get_full_name $cell] [net_extent $pin]]]
      } else {
        set length [distance [place_of $previous_pin] [place_of $pin]]
        set wire [expr {$wire + $length}]
        lappend stages [list $step [format "wire %5.0f um to %s" $length [get_full_name $pin]]]
      }
    }
    set previous_pin  $pin
    set previous_time $time
  }
  set lines [list [format "%-8s %+7.3f  %s" [$path check_role] [get_property $path slack] [class_of $path]]]
  lappend lines [format "  from %s" [get_full_name $start]]
  lappend lines [format "  to   %s" [get_full_name $end]]
  lappend lines [format "  %d stages, start to end %.0f um, wire along the path %.0f um" \
    [llength $stages] [distance [place_of $start] [place_of $end]] $wire]
  foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 [expr {$count - 1}]] {
    lappend lines [format "  %6.3f  %s" {*}$stage]
  }
  return [join $lines \n]
}

proc by_slack {paths} {
  set rows [lmap path $paths { list [get_property $path slack] $path }]
  return [lmap row [lsort -real -index 0 $rows] { lindex $row 1 }]
}

# ----------------------------------------------------------------------------
# Every timed endpoint, once per check
# ----------------------------------------------------------------------------

set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
if {![llength $ends]} {
  error "PATHS no timed endpoint in $mode at $corner"
}
set worst {}
foreach path $ends {
  set role [$path check_role]
  set key  "$role [get_full_name [get_property $path endpoint]]"
  if {![dict exists $worst $key] || [get_property $path slack] < [get_property [dict get $worst $key] slack]} {
    dict set worst $key $path
  }
}

set by_check {}
dict for {key path} $worst {
  set role [lindex $key 0]
  if {$role in {setup recovery hold removal}} {
    set check $role
  } elseif {$delay eq "max"} {
    set check setup
  } else {
    set check hold
  }
  dict lappend by_check $check $path
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(PATHS_OUT) w]
puts $report "PATHS $mode $corner"
puts $report [format "Sample clock period %.3f ns, near-critical under %.3f ns of slack" [get_property [get_clocks clk] period] $margin]
puts $report ""

# Shift mode takes the resets straight from the pins with no hold bound, so
# it has no removal check.
foreach check $checks {
  if {![dict exists $by_check $check]} {
    if {$check eq "removal"} {
      puts $report "WORST $mode $corner removal none\n"
      continue
    }
    error "PATHS no $check check in $mode at $corner"
  }
  set paths [by_slack [dict get $by_check $check]]
  puts $report [format "WORST %s %s %s %+.3f ns over %d endpoints" $mode $corner $check \
    [get_property [lindex $paths 0] slack] [llength $paths]]
  set shown [expr {$check in {setup hold recovery} ? 3 : 1}]
  foreach path [lrange $paths 0 [expr {$shown - 1}]] {
    puts $report [describe $path 4]
  }
  puts $report ""
}

# Classes, counted at the slow corner only
if {$delay eq "max"} {
  set total {}
  set near  {}
  set least {}
  foreach check $checks {
    foreach path [dict get $by_check $check] {
      set class [class_of $path]
      set slack [get_property $path slack]
      dict incr total $class
      if {$slack < $margin} {
        dict incr near $class
      }
      if {![dict exists $least $class] || $slack < [dict get $least $class]} {
        dict set least $class $slack
      }
    }
  }
  puts $report [format "%-14s %-34s %9s %10s %9s" class description endpoints "under [format %.3f $margin]" "worst ns"]
  foreach {class text} $classes {
    # A class that matches no endpoint at all is a broken rule, not a zero.
    if {![dict exists $total $class]} {
      error "PATHS class $class matches no endpoint in $mode"
    }
    set count [expr {[dict exists $near $class] ? [dict get $near $class] : 0}]
    puts $report [format "CLASS %-14s %-34s %9d %10d %+9.3f" $class $text [dict get $total $class] $count [dict get $least $class]]
  }
  puts $report ""
}

# ----------------------------------------------------------------------------
# Interfaces between units and at the ports
# ----------------------------------------------------------------------------

# Each row is the worst path between two groups, with the distance between
# its start and end. An empty group stands for any start.
set interfaces {
  "front end to gain"          {ports {fe_data_* fe_valid}}        {cells u_gain_*}
  "timing loop to fe_freq"     {cells u_timing_loop.*}             {ports fe_freq*}
  "SRAM read data"             {cells u_delay_?.u_bank?.u_macro}   {cells *}
  "delay lines to canceller"   {cells u_delay_*}                   {cells u_canceller.*}
  "canceller to equalizer"     {cells u_canceller.*}               {cells u_equalizer.*}
  "equalizer to Viterbi"       {cells u_equalizer.*}               {cells u_viterbi.*}
  "equalizer to adaptation"    {cells u_equalizer.*}               {cells u_adapt.*}
  "adaptation to canceller"    {cells u_adapt.*}                   {cells u_canceller.*}
  "adaptation to equalizer"    {cells u_adapt.*}                   {cells u_equalizer.*}
  "adaptation to lock detect"  {cells u_adapt.*}                   {cells u_lock_detect.*}
  "Viterbi to dm_bits"         {cells u_viterbi.*}                 {ports {dm_bits* dm_valid}}
  "lock detect to dm_sync"     {cells u_lock_detect.*}             {ports dm_sync}
  "settings to the units"      {cells u_cfg_cdc.u_settings.*}      {cells *}
  "APB inputs"                 {ports {psel penable pwrite paddr* pwdata*}} {cells *}
  "APB outputs"                {}                                  {ports {prdata* pready pslverr}}
  "sync bus in"                {ports sync_in*}                    {cells *}
  "sync bus out"               {}                                  {ports sync_out*}
}

# A path ends at a cell's data or clock-gate enable pin, so that the scan
# chain's links from one unit to the next stay out.
proc objects {spec side} {
  lassign $spec kind patterns
  if {$kind eq "ports"} {
    return [get_ports $patterns]
  }
  if {$side eq "from"} {
    return [get_cells $patterns]
  }
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet $pattern/D] {*}[get_pins -quiet $pattern/GATE] {*}[get_pins -quiet $pattern/A_*]
  }
  return $pins
}

puts $report [format "%-31s %9s %7s  %s" interface "slack ns" "um" "worst path"]
foreach {label from to} $interfaces {
  set options {}
  if {[llength $from]} {
    lappend options -from [objects $from from]
  }
  if {[llength $to]} {
    lappend options -to [objects $to to]
  }
  set found [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -endpoint_path_count 1]
  if {![llength $found]} {
    error "PATHS no path for $label in $mode"
  }
  set path [lindex [by_slack $found] 0]
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  puts $report [format "LINK %-26s %+9.3f %7.0f  %s -> %s" $label [get_property $path slack] \
    [distance [place_of $start] [place_of $end]] [get_full_name $start] [get_full_name $end]]
}
close $report
puts "PATHS written to $::env(PATHS_OUT)"
