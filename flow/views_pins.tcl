# ============================================================================
# views_pins.tcl  Pin map of the macro from the final layout
# ============================================================================

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]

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
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend rows [list $name $bus $bit [string tolower [$term getIoType]] [edge_of $box] \
        [[$box getTechLayer] getName] \
        [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
        [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        [format %.3f [expr {[$box getDX] / $dbu}]] \
        [format %.3f [expr {[$box getDY] / $dbu}]]]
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
puts $map "pin,bus,bit,direction,edge,layer,x_um,y_um,width_um,height_um"
foreach row $rows {
  puts $map [join $row ,]
}
close $map
puts "PINS [llength $rows] pin shapes of [llength [lsort -unique [lmap row $rows {lindex $row 0}]]] signals"
