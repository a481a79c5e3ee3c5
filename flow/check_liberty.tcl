# ============================================================================
# check_liberty.tcl  Macro timing model against flat routed timing
# ============================================================================

set_thread_count $::env(THREADS)
source flow/half_cycle.tcl

set side   $::env(LIBERTY_SIDE)
set top    $::env(TOP)
set corner $::env(LIBERTY_CORNER)

# ----------------------------------------------------------------------------
# Design of this side
# ----------------------------------------------------------------------------

# The flat side is the routed layout with the corner's parasitics. The model
# side is the macro's Liberty cell alone, under a wrapper whose ports carry
# the same names.
proc write_wrapper {cell path} {
  set widths {}
  foreach pin [get_lib_pins $cell/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      set high $bit
      set low  $bit
      if {[dict exists $widths $bus]} {
        lassign [dict get $widths $bus] direction high low
        set high [expr {max($high, $bit)}]
        set low  [expr {min($low, $bit)}]
      }
      dict set widths $bus [list $direction $high $low]
    } else {
      dict set widths $name [list $direction]
    }
  }
  set file [open $path w]
  puts $file "module ${cell}_model ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    lassign $width direction high low
    if {$high eq ""} {
      puts $file "  $direction $name;"
    } else {
      puts $file "  $direction \[$high:$low\] $name;"
    }
  }
  puts $file "  $cell u_macro ([join [lmap name [dict keys $widths] {format {.%s(%s)} $name $name}] {, }]);"
  puts $file "endmodule"
  close $file
}

foreach library $::env(LIBERTY_LIBS) {
  read_liberty $library
}
if {$side eq "flat"} {
  read_db   $::env(STAGE_IN)
  read_spef $::env(LIBERTY_SPEF)
} else {
  read_liberty $::env(LIBERTY_MODEL)
  set wrapper $::env(LIBERTY_WORK)/${corner}_wrapper.v
  write_wrapper $top $wrapper
  read_verilog $wrapper
  link_design ${top}_model
}

# ----------------------------------------------------------------------------
# Boundary conditions
# ----------------------------------------------------------------------------

# Both sides read the constraints that the views are written from. They are
# read before the clocks are propagated, so that port delays count from the
# clock ports and not from a register that the model hides.
read_sdc constraints/views.sdc
set_propagated_clock [all_clocks]

# The pulse widths of clk come from its half-cycle transfers with the
# period's uncertainty, as the views take them, so they are read before the
# uncertainty is taken off.
set pulse_clocks {clk}
set flat_pulses {}
if {$side eq "flat"} {
  foreach clock $pulse_clocks {
    dict set flat_pulses $clock [half_cycle_pulses $clock]
  }
}
set_clock_uncertainty 0 [all_clocks]

# The reset ports and the clock crossings are bounded without clock latency,
# which no Liberty arc can express, so both sides time them as clocked arcs.
# The reset ports and the test controls get an input delay on every clock
# for that.
set resets [get_ports {rst_n presetn}]
unset_path_exceptions -setup -from $resets
unset_path_exceptions -setup -from [all_clocks]
foreach clock [all_clocks] {
  set_input_delay 0.0 -clock $clock -add_delay [get_ports {rst_n presetn scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Worst arc of each port, edge and clock
# ----------------------------------------------------------------------------

# An input's arc is its setup or hold requirement at the port against the
# clock port, and an output's is the clock port to output delay. Both come
# from the worst path of each path group, read from the report in ns.
proc time_of {text pattern} {
  if {[regexp -line "^\\s*\\S*\\s+(-?\[0-9.\]+)\\s+$pattern" $text -> time]} {
    return $time
  }
  return ""
}

# The report names a clock's falling edge as the rising edge of its inverse
# (clk'), which the key takes back to the clock and edge.
proc named_edge {clock edge} {
  if {[string index $clock end] eq "'"} {
    return [list [string range $clock 0 end-1] [dict get {rise fall fall rise} $edge]]
  }
  return [list $clock $edge]
}

proc worst_arcs {port kind edge clock clock_edge} {
  lassign [dict get {setup {max from to} hold {min from to} late {max to from} early {min to from}} $kind] delay direction ends
  with_output_to_variable text {
    report_checks -${edge}_${direction} [get_ports $port] -${clock_edge}_${ends} [get_clocks $clock] -path_delay $delay \
      -group_path_count 1 -format full_clock_expanded -digits 6
  }
  set found {}
  foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    set clocks [regexp -all -inline -line {^\s*\S+\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $path]
    set arrival [time_of $path {data arrival time}]
    if {[llength $clocks] != 8 || $arrival eq ""} {
      incr ::unclocked
      continue
    }
    lassign $clocks -> launch_time launch_clock launch_edge -> capture_time capture_clock capture_edge
    lassign [named_edge $launch_clock $launch_edge] launch_clock launch_edge
    lassign [named_edge $capture_clock $capture_edge] capture_clock capture_edge
    if {$direction eq "from"} {
      set start [time_of $path "\[v^\] [string map {[ \\[ ] \\]} $port] \\(in\\)"]
      set need  [expr {[time_of $path {data required time}] - $capture_time}]
      set data  [expr {$arrival - $start}]
      set arc   [expr {$kind eq "setup" ? $data - $need : $need - $data}]
      set key   [list $port $kind $edge $capture_clock $capture_edge]
      if {[regexp {\((recovery|removal) check against} $path -> role]} {
        dict set ::roles $key $role
      }
    } else {
      set arc [expr {$arrival - $launch_time}]
      set key [list $port $kind $edge $launch_clock $launch_edge]
    }
    if {[dict exists $found $key]} {
      set other [dict get $found $key]
      if {$kind eq "early" ? $other <= $arc : $other >= $arc} {
        continue
      }
    }
    dict set found $key $arc
  }
  return $found
}

# A combinational arc runs from an input to an output with no register
# between, and its delay is read as from the input port to the output port.
proc through_arcs {port kind edge} {
  set delay [dict get {late max early min} $kind]
  with_output_to_variable text {
    report_checks -from [get_ports $port] -${edge}_to [all_outputs] -unconstrained -path_delay $delay \
      -group_path_count 1000 -endpoint_path_count 1 -format full_clock_expanded -digits 6
  }
  set found {}
  foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    if {![regexp {Endpoint: (\S+) \(output port} $path -> output]} {
      continue
    }
    set start   [time_of $path "\[v^\] [string map {[ \\[ ] \\]} $port] \\(in\\)"]
    set arrival [time_of $path {data arrival time}]
    if {$start eq "" || $arrival eq ""} {
      incr ::unread
      continue
    }
    set arc [expr {$arrival - $start}]
    set key [list $output $kind $edge $port in]
    if {[dict exists $found $key]} {
      set other [dict get $found $key]
      if {$kind eq "early" ? $other <= $arc : $other >= $arc} {
        continue
      }
    }
    dict set found $key $arc
  }
  return $found
}

# Each clock separately, since recovery checks of both clocks share one path
# group
set clocks {}
set clock_ports {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}

set arcs {}
set roles {}
set unclocked 0
set unread 0
set inputs [lsort [lmap port [all_inputs] {get_name $port}]]
foreach port $inputs {
  if {$port in $clock_ports} {
    continue
  }
  foreach kind {setup hold} {
    foreach edge {rise fall} {
      foreach clock $clocks {
        foreach clock_edge {rise fall} {
          set arcs [dict merge $arcs [worst_arcs $port $kind $edge $clock $clock_edge]]
        }
      }
    }
  }
  foreach kind {late early} {
    foreach edge {rise fall} {
      set arcs [dict merge $arcs [through_arcs $port $kind $edge]]
    }
  }
}
foreach port [lsort [lmap port [all_outputs] {get_name $port}]] {
  foreach kind {late early} {
    foreach edge {rise fall} {
      foreach clock $clocks {
        foreach clock_edge {rise fall} {
          set arcs [dict merge $arcs [worst_arcs $port $kind $edge $clock $clock_edge]]
        }
      }
    }
  }
}
# ----------------------------------------------------------------------------
# Clock tree path arcs
# ----------------------------------------------------------------------------

# The model's clock tree path arcs hold the earliest and latest clock pin
# latency without derates, by the edge at the clock port and the edge at the
# pin. The flat side reads them from the timer's latency report after an
# ideal edge at the port, and the model side from the arcs' tables at a
# transition of 0, with the unateness giving the port's edge.
proc flat_tree_arcs {clocks} {
  set_timing_derate -early 1.0
  set_timing_derate -late  1.0
  set found {}
  foreach clock $clocks {
    set port [get_name [lindex [get_property [get_clocks $clock] sources] 0]]
    with_output_to_variable text {report_clock_latency -clock [get_clocks $clock] -digits 6}
    set edges ""
    foreach line [split $text \n] {
      if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from to]} {
        set edges [list $from $to]
      } elseif {$edges ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
        lassign $edges from to
        dict set found [list $port tree_min $to $clock $from] $early
        dict set found [list $port tree_max $to $clock $from] $late
        set edges ""
      }
    }
  }
  return $found
}

# Table value at one index by linear interpolation, or extrapolation past
# either end
proc table_at {index values x} {
  set last [expr {[llength $index] - 1}]
  if {$last == 0} {
    return [lindex $values 0]
  }
  set i 0
  while {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc model_tree_arcs {path clock_of pulse_clocks} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set templates {}
  set found {}
  set template ""
  set pin ""
  set group ""
  set table ""
  foreach line $lines {
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
      continue
    }
    if {$template ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> index]} {
      dict set templates $template [split $index ,]
      set template ""
      continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set group [dict create sense positive_unate type ""]
      continue
    }
    if {$group eq ""} {
      continue
    }
    if {[regexp {^\s*timing_sense : (\w+)} $line -> sense]} {
      dict set group sense $sense
    } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
      dict set group type $type
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)} $line -> table name]} {
      dict set group template $name
    } elseif {$table ne "" && [regexp {^\s*values\("([^"]*)"\)} $line -> values]} {
      set type [dict get $group type]
      set index {0.0}
      if {[dict exists $group template] && [dict exists $templates [dict get $group template]]} {
        set index [dict get $templates [dict get $group template]]
      }
      if {[dict exists $clock_of $pin] && $type in {min_clock_tree_path max_clock_tree_path}} {
        set kind [expr {$type eq "min_clock_tree_path" ? "tree_min" : "tree_max"}]
        set to   [expr {$table eq "cell_rise" ? "rise" : "fall"}]
        set from [expr {[dict get $group sense] eq "negative_unate" ? [dict get {rise fall fall rise} $to] : $to}]
        dict set found [list $pin $kind $to [dict get $clock_of $pin] $from] [table_at $index [split $values ,] 0.0]
      } elseif {[dict exists $clock_of $pin] && [dict get $clock_of $pin] in $pulse_clocks \
          && $type eq "min_pulse_width" && $table in {rise_constraint fall_constraint}} {
        set edge [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
        dict set found [list $pin pulse $edge [dict get $clock_of $pin] $edge] [table_at $index [split $values ,] 0.0]
      }
      set table ""
    }
  }
  return $found
}

set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_name $source] [get_name $clock]
  }
}
# A pulse-width arc holds the least high phase (rise) or low phase (fall)
# at the clock port.
if {$side eq "flat"} {
  set arcs [dict merge $arcs [flat_tree_arcs $clocks]]
  dict for {clock pulses} $flat_pulses {
    set port [get_name [lindex [get_property [get_clocks $clock] sources] 0]]
    dict for {phase ns} $pulses {
      set edge [dict get {high rise low fall} $phase]
      dict set arcs [list $port pulse $edge $clock $edge] $ns
    }
  }
} else {
  set arcs [dict merge $arcs [model_tree_arcs $::env(LIBERTY_MODEL) $clock_of $pulse_clocks]]
}

set ports [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_name $port}]]

set table [open $::env(LIBERTY_WORK)/${corner}_${side}.txt w]
puts $table "ports $ports"
dict for {key value} $arcs {
  set role [expr {[dict exists $roles $key] ? [dict get $roles $key] : ""}]
  puts $table [string trimright "arc $key [format %.6f $value] $role"]
}
close $table
puts "LIBERTY $corner $side: [dict size $arcs] arcs on [llength $ports] ports"

# Every worst path must have been read in full
if {$unclocked || $unread} {
  puts "FAIL  check-liberty $corner $side: $unclocked worst paths without a clock and $unread paths not read"
  exit 1
}
if {$side eq "flat"} {
  exit 0
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# An arc fails where it differs from flat timing by more than the relative
# and the absolute tolerance both.
set relative $::env(LIBERTY_TOLERANCE_PCT)
set absolute $::env(LIBERTY_TOLERANCE_NS)

set flat_file [open $::env(LIBERTY_FLAT)]
set flat_arcs  {}
set flat_roles {}
set flat_ports {}
foreach line [split [read $flat_file] \n] {
  switch -- [lindex $line 0] {
    ports { set flat_ports [lrange $line 1 end] }
    arc {
      dict set flat_arcs [lrange $line 1 5] [lindex $line 6]
      if {[llength $line] > 7} {
        dict set flat_roles [lrange $line 1 5] [lindex $line 7]
      }
    }
    "" {}
    default {
      puts "FAIL  check-liberty $corner: unread line in $::env(LIBERTY_FLAT): $line"
      exit 1
    }
  }
}
close $flat_file

set failures {}
foreach port $flat_ports {
  if {$port ni $ports} {
    lappend failures "$port: pin missing from the model"
  }
}
foreach port $ports {
  if {$port ni $flat_ports} {
    lappend failures "$port: pin of the model missing from the layout"
  }
}

set report [open $::env(LIBERTY_WORK)/${corner}.rpt w]
puts $report [format "%-18s %-5s %-4s %-9s %-4s %9s %9s %9s %8s  %s" port kind edge from at model flat error percent check]
set worst {}
set worst_share -1
dict for {key value} $flat_arcs {
  set flat $value
  if {![dict exists $arcs $key]} {
    lappend failures "[join $key { }]: arc missing from the model (flat [format %.3f $flat] ns)"
    continue
  }
  set model   [dict get $arcs $key]
  set error   [expr {$model - $flat}]
  set percent [expr {100.0 * abs($error) / max(abs($flat), 1e-6)}]
  set allowed [expr {max($absolute, $relative / 100.0 * abs($flat))}]
  set share   [expr {abs($error) / $allowed}]
  set role    [expr {[dict exists $flat_roles $key] ? [dict get $flat_roles $key] : ""}]
  set line [format "%-18s %-5s %-4s %-9s %-4s %9.4f %9.4f %9.4f %7.1f%%  %s" {*}$key $model $flat $error $percent $role]
  puts $report [string trimright $line]
  if {$share > $worst_share} {
    set worst_share $share
    set worst $line
  }
  if {abs($error) > $allowed} {
    lappend failures "[join $key { }]: model [format %.3f $model] ns, flat [format %.3f $flat] ns"
  }
}
dict for {key value} $arcs {
  if {![dict exists $flat_arcs $key]} {
    lappend failures "[join $key { }]: arc of the model missing from flat timing"
  }
}
close $report

# ----------------------------------------------------------------------------
# Timing groups of the model
# ----------------------------------------------------------------------------

# Every timing group that the Liberty file holds must have been compared
# above, as a setup, hold, clock-to-output or combinational arc. The early
# half of a delay stands in the group with an sdf_cond.
set compared {}
dict for {key value} $flat_arcs {
  lassign $key port kind edge from at
  dict set compared [list $port $kind $from $at] 1
}

set file [open $::env(LIBERTY_MODEL)]
set lines [split [read $file] \n]
close $file
set groups {}
set pin ""
set depth 0
foreach line $lines {
  if {$depth == 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set depth 1
      set group [dict create pin $pin related "" type combinational early 0]
    }
    continue
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
    dict set group related $related
  }
  if {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
    dict set group type $type
  }
  if {[regexp {^\s*sdf_cond :} $line]} {
    dict set group early 1
  }
  if {$depth == 0} {
    lappend groups $group
  }
}

set left {}
foreach group $groups {
  set pin     [dict get $group pin]
  set related [dict get $group related]
  set type    [dict get $group type]
  set side    [expr {[dict get $group early] ? "early" : "late"}]
  set at      [expr {[string match *_falling $type] || $type eq "falling_edge" ? "fall" : "rise"}]
  set clock   [expr {[dict exists $clock_of $related] ? [dict get $clock_of $related] : "none"}]
  switch -glob -- $type {
    setup_* - recovery_*       { set wanted [list $pin setup $clock $at] }
    hold_* - removal_*         { set wanted [list $pin hold $clock $at] }
    rising_edge - falling_edge { set wanted [list $pin $side $clock $at] }
    combinational*             { set wanted [list $pin $side $related in] }
    min_clock_tree_path        { set wanted [list $pin tree_min [dict get $clock_of $pin]] }
    max_clock_tree_path        { set wanted [list $pin tree_max [dict get $clock_of $pin]] }
    min_pulse_width {
      if {![dict exists $clock_of $pin] || [dict get $clock_of $pin] ni $pulse_clocks} {
        dict incr left $type
        continue
      }
      set wanted [list $pin pulse [dict get $clock_of $pin]]
    }
    minimum_period {
      dict incr left $type
      continue
    }
    default {
      lappend failures "$pin: timing type $type not understood"
      continue
    }
  }
  # A clock tree path or pulse width group holds both edges of the clock port
  if {[string match *_clock_tree_path $type] || $type eq "min_pulse_width"} {
    foreach at {rise fall} {
      if {![dict exists $compared [concat $wanted $at]]} {
        lappend failures "[join $wanted { }] $at: timing group of the model ($type) not compared"
      }
    }
    continue
  }
  if {![dict exists $compared $wanted]} {
    lappend failures "[join $wanted { }]: timing group of the model ($type from $related) not compared"
  }
}

# ----------------------------------------------------------------------------
# Power of the model
# ----------------------------------------------------------------------------

# Size of a Liberty unit such as 1pW, "1V" or (1,pF) in W, V or F
proc unit_size {text} {
  set scales {f 1e-15 p 1e-12 n 1e-9 u 1e-6 m 1e-3 {} 1.0}
  if {![regexp -nocase {([0-9.]+)\s*,?\s*([fpnum]?)(w|v|f)\M} [string map {\" ""} $text] -> number prefix]} {
    return ""
  }
  return [expr {$number * [dict get $scales [string tolower $prefix]]}]
}

# The library's units, the cell's leakage and supply pins, and each pin's
# supply pins and internal energies, read from the file as the chip reads it
proc model_power {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set found [dict create units {} leakage {} supplies {} voltages {} pins {}]
  set stack {}
  set pin ""
  foreach line $lines {
    set line [regsub {/\*.*?\*/} $line ""]
    set group ""
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> group name]} {
      lappend stack [list $group $name]
      if {$group eq "pin"} {
        set pin $name
        dict set found pins $pin [dict create power "" ground "" rise "" fall ""]
      }
    }
    set kinds [lmap entry $stack {lindex $entry 0}]
    if {[regexp {^\s*(leakage_power_unit|voltage_unit)\s*:\s*(.+);} $line -> key value]} {
      dict set found units $key [unit_size $value]
    } elseif {[regexp {^\s*capacitive_load_unit\s*\((.+)\)\s*;} $line -> value]} {
      dict set found units capacitive_load_unit [unit_size "$value F"]
    } elseif {[regexp {^\s*voltage_map\s*\(\s*"?(\w+)"?\s*,\s*([-0-9.]+)\s*\)} $line -> name volts]} {
      dict set found voltages $name $volts
    } elseif {[lrange $kinds end-1 end] eq {cell pg_pin} && [regexp {^\s*pg_type\s*:\s*(\w+)} $line -> type]} {
      dict set found supplies [lindex $stack end 1] $type
    } elseif {[lrange $kinds end-1 end] eq {cell leakage_power} && [regexp {^\s*value\s*:\s*([-0-9.eE+]+)} $line -> value]} {
      dict set found leakage $value
    } elseif {[lindex $kinds end] eq "pin" && [regexp {^\s*related_(power|ground)_pin\s*:\s*"?(\w+)"?} $line -> kind supply]} {
      dict set found pins $pin $kind $supply
    } elseif {[lrange $kinds end-2 end-1] eq {pin internal_power} && [regexp {^\s*values\s*\(\s*"([^"]*)"\s*\)} $line -> values]} {
      set edge [expr {[lindex $kinds end] eq "rise_power" ? "rise" : "fall"}]
      if {[llength [split $values ,]] != 1} {
        dict set found pins $pin $edge table
      } else {
        set sum [dict get $found pins $pin $edge]
        dict set found pins $pin $edge [expr {($sum eq "" ? 0.0 : $sum) + [string trim $values]}]
      }
    }
    set depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$group ne ""} {
      incr depth -1
    }
    while {$depth < 0 && [llength $stack]} {
      set stack [lrange $stack 0 end-1]
      incr depth
    }
  }
  return $found
}

set power_failures {}
set model [model_power $::env(LIBERTY_MODEL)]
dict for {key unit} {leakage_power_unit W voltage_unit V capacitive_load_unit F} {
  if {![dict exists $model units $key] || [dict get $model units $key] eq ""} {
    lappend power_failures "no $key in $unit"
  }
}
foreach {supply type} {VDD primary_power VSS primary_ground} {
  if {![dict exists $model supplies $supply] || [dict get $model supplies $supply] ne $type} {
    lappend power_failures "no pg_pin $supply of type $type"
  }
  if {![dict exists $model voltages $supply]} {
    lappend power_failures "no voltage_map of $supply"
  }
}
if {[dict get $model leakage] eq ""} {
  lappend power_failures "no leakage_power of the cell"
}
set unrelated {}
dict for {pin entry} [dict get $model pins] {
  if {[dict get $entry power] ne "VDD" || [dict get $entry ground] ne "VSS"} {
    lappend unrelated $pin
  }
}
if {[llength $unrelated]} {
  lappend power_failures "pins without related_power_pin VDD and related_ground_pin VSS ([llength $unrelated]): [lrange $unrelated 0 4]"
}

# Each clock's energy per cycle is its pin's rise and fall energies
set energies {}
set rates {}
foreach clock {clk pclk} {
  set entry [expr {[dict exists $model pins $clock] ? [dict get $model pins $clock] : {rise "" fall ""}}]
  if {"table" in [list [dict get $entry rise] [dict get $entry fall]]} {
    lappend power_failures "$clock: internal_power by table, where one energy per cycle is expected"
  } elseif {[dict get $entry rise] eq "" || [dict get $entry rise] + [dict get $entry fall] <= 0} {
    lappend power_failures "$clock: no internal_power"
  } else {
    dict set energies $clock [expr {[dict get $entry rise] + [dict get $entry fall]}]
  }
  dict set rates $clock [expr {1e9 / [get_property [get_clocks $clock] period]}]
}

# The model's power at the clocks' rates in mW, by the file and by the timer
if {![llength $power_failures]} {
  set joule [expr {[dict get $model units voltage_unit] * [dict get $model units capacitive_load_unit]}]
  set leakage_mw [expr {[dict get $model leakage] * [dict get $model units leakage_power_unit] * 1e3}]
  set model_mw $leakage_mw
  dict for {clock energy} $energies {
    set model_mw [expr {$model_mw + $energy * $joule * [dict get $rates $clock] * 1e3}]
  }
  lassign [sta::design_power [sta::cmd_scene]] internal switching leakage
  set timer_mw [expr {($internal + $leakage) * 1e3}]
  puts [format "LIBERTY %s power %.3f mW at clk %.3f MHz and pclk %.3f MHz: leakage %.4f mW, clk %.2f pJ, pclk %.2f pJ; the timer reads %.3f mW" \
    $corner $model_mw [expr {[dict get $rates clk] / 1e6}] [expr {[dict get $rates pclk] / 1e6}] $leakage_mw \
    [expr {[dict get $energies clk] * $joule * 1e12}] [expr {[dict get $energies pclk] * $joule * 1e12}] $timer_mw]
  if {abs($timer_mw - $model_mw) > 0.005 * $model_mw} {
    lappend power_failures [format "the timer reads %.3f mW from the model, where its units give %.3f mW" $timer_mw $model_mw]
  }
}

# ----------------------------------------------------------------------------
# Power against the layout's
# ----------------------------------------------------------------------------

# The model's power must meet the timed workload's figure for the same
# layout at its corner. At the typical corner the zero-delay figure of the
# same report must also meet sign-off's, which reads that activity. Where a
# figure of this layout is missing, the check fails.
set references {}
proc held {what figure reference whose digest} {
  set tolerance $::env(LIBERTY_POWER_PCT)
  set error [expr {100.0 * ($figure - $reference) / $reference}]
  set verdict [expr {abs($error) > $tolerance ? "outside" : "within"}]
  set line [format "%s %.1f mW against %s %.1f mW of the same layout (7_eco.def %s), %+.2f %% %s %s %%" \
    $what $figure $whose $reference [string range $digest 0 7] $error $verdict $tolerance]
  puts "LIBERTY $::corner power $line"
  return [expr {$verdict eq "outside" ? $line : ""}]
}

if {[info exists model_mw]} {
  set answer [exec python3 scripts/liberty_power.py --timed $::env(LIBERTY_TIMED_REPORT) \
    --def $::env(LIBERTY_LAYOUT_DEF) --corner $corner]
  set zero ""
  if {[regexp {^TIMED (\S+) (\S+) (\S+)$} $answer -> timed zero digest]} {
    lappend references timed
    set miss [held model $model_mw $timed "the timed figure" $digest]
    if {$miss ne ""} {
      lappend power_failures $miss
    }
  } elseif {[regexp {^NONE (.+)$} $answer -> why]} {
    lappend power_failures "no timed figure of this layout: $why"
  } else {
    error "unread answer of liberty_power.py: $answer"
  }

  if {[string match typ_* $corner]} {
    set answer [exec python3 scripts/liberty_power.py --report $::env(LIBERTY_SIGNOFF_REPORT) \
      --def $::env(LIBERTY_LAYOUT_DEF) --corner $corner]
    if {[regexp {^SIGNOFF (\S+) (\S+)$} $answer -> figure digest]} {
      if {$zero eq ""} {
        lappend power_failures "no zero-delay figure of this layout to hold to sign-off's"
      } else {
        lappend references sign-off
        set miss [held zero-delay $zero $figure "sign-off's" $digest]
        if {$miss ne ""} {
          lappend power_failures $miss
        }
      }
    } elseif {[regexp {^NONE (.+)$} $answer -> why]} {
      lappend power_failures "no sign-off figure of this layout: $why"
    } else {
      error "unread answer of liberty_power.py: $answer"
    }
  }
}
foreach failure $power_failures {
  lappend failures "power: $failure"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set kinds [dict create setup 0 recovery 0 hold 0 removal 0 {clock to output} 0 combinational 0 {clock tree path} 0 \
  {pulse width} 0]
dict for {key value} $flat_arcs {
  lassign $key port kind edge from at
  set role [expr {[dict exists $flat_roles $key] ? [dict get $flat_roles $key] : ""}]
  if {$role ne ""} {
    dict incr kinds $role
  } elseif {[string match tree_* $kind]} {
    dict incr kinds {clock tree path}
  } elseif {$kind eq "pulse"} {
    dict incr kinds {pulse width}
  } elseif {$kind in {setup hold}} {
    dict incr kinds $kind
  } elseif {$at eq "in"} {
    dict incr kinds combinational
  } else {
    dict incr kinds {clock to output}
  }
}

puts "LIBERTY $corner arcs: [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }] ([llength $groups] timing groups)"
# The groups left out, each with its reason
set reasons {
  min_pulse_width "pclk's, which are its cells' own limits and which sign-off's pulse-width check covers"
  minimum_period  "the period less the worst internal setup slack, which sign-off checks"
}
puts "LIBERTY $corner left out: [join [lmap {type count} $left {format "%s %d (%s)" $type $count [dict get $reasons $type]}] {, }]"
puts "LIBERTY $corner worst [regsub -all {\s+} [string trim $worst] { }]"
foreach failure [lrange $failures 0 19] {
  puts "LIBERTY $corner miss $failure"
}
if {[llength $failures]} {
  puts "FAIL  check-liberty $corner: [llength $failures] of [dict size $flat_arcs] arcs, groups, pins or power entries off"
  exit 1
}
if {![dict size $flat_arcs]} {
  puts "FAIL  check-liberty $corner: no arc was timed"
  exit 1
}
set compared_with ""
if {"timed" in $references} {
  set compared_with ", power within $::env(LIBERTY_POWER_PCT) % of the timed figure"
}
if {"sign-off" in $references} {
  append compared_with " and the zero-delay figure within $::env(LIBERTY_POWER_PCT) % of sign-off's"
}
puts "PASS  check-liberty $corner: [dict size $flat_arcs] arcs within $relative % or $absolute ns, power groups complete$compared_with"
