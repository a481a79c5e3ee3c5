# ============================================================================
# views_pins.tcl  Pin map of the macro from the final layout
# ============================================================================

source flow/views_banner.tcl

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Clock and budget of each port, from the integration SDC
# ----------------------------------------------------------------------------

# The budget is the largest input or output delay, the time outside the
# block, counted from the mean clock arrival at the registers.
set clocks  {}
set budgets {}
set file [open $::env(VIEWS_SDC_FILE)]
foreach line [split [read $file] \n] {
  if {[regexp {^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$} $line -> clock port]} {
    dict set clocks $port $clock
  } elseif {[regexp {^set_(input|output)_delay } $line]} {
    if {![regexp {^set_\w+_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (-clock_fall )?(-min|-max) .*\[get_ports \{(\S+)\}\]$} \
           $line -> delay clock fall side port]} {
      error "unread port delay in $::env(VIEWS_SDC_FILE): $line"
    }
    if {$fall ne ""} {
      set clock "$clock falling"
    }
    if {[dict exists $clocks $port] && [dict get $clocks $port] ne $clock} {
      error "$port has delays on [dict get $clocks $port] and $clock"
    }
    dict set clocks $port $clock
    if {$side eq "-max"} {
      dict set budgets $port [format %.3f $delay]
    }
  }
}
close $file

# ----------------------------------------------------------------------------
# Edge of a pin shape
# ----------------------------------------------------------------------------

proc edge_of {box} {
  global die
  set gaps [list \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set nearest [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  return $nearest
}

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

set rows {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  if {![regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    set bus $name
    set bit ""
  }
  set clock  ""
  set budget ""
  if {[dict exists $clocks $name]} {
    set clock [dict get $clocks $name]
  }
  if {[dict exists $budgets $name]} {
    set budget [dict get $budgets $name]
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend rows [list $name $bus $bit [string tolower [$term getIoType]] [edge_of $box] \
        [[$box getTechLayer] getName] \
        [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
        [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        [format %.3f [expr {[$box getDX] / $dbu}]] \
        [format %.3f [expr {[$box getDY] / $dbu}]] \
        $clock $budget]
    }
  }
}

# By edge, then along it, so that abutting edges read side by side
set order {west 0 south 1 east 2 north 3}
set rows [lsort -command {apply {{a b} {
  global order
  set edge [expr {[dict get $order [lindex $a 4]] - [dict get $order [lindex $b 4]]}]
  if {$edge} { return $edge }
  set along [expr {[lindex $a 4] in {west east} ? 7 : 6}]
  set step [expr {[lindex $a $along] - [lindex $b $along]}]
  expr {$step < 0 ? -1 : $step > 0 ? 1 : [string compare [lindex $a 0] [lindex $b 0]]}
}}} $rows]

set map [open $::env(STAGE_OUT) w]
puts -nonewline $map [view_banner $::env(STAGE_OUT) "Pin map of the read channel macro" flow/views_pins.tcl [list \
  "One row for each signal pin shape, in um from the outline's lower left corner: x and y of the shape's centre, its width and height, the edge that it touches and its layer." \
  "The clock column names the clock that times the port, and budget_ns gives its largest input or output delay in the integration SDC, the time outside the block counted from the mean clock arrival at the registers. A clock pin names its own clock, and the resets and the test controls have neither."]]
puts $map "pin,bus,bit,direction,edge,layer,x_um,y_um,width_um,height_um,clock,budget_ns"
foreach row $rows {
  puts $map [join $row ,]
}
close $map
puts "PINS [llength $rows] pin shapes of [llength [lsort -unique [lmap row $rows {lindex $row 0}]]] signals"
