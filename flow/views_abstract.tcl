# ============================================================================
# views_abstract.tcl  LEF abstract of the macro
# ============================================================================

set_thread_count $::env(THREADS)
source flow/views_banner.tcl

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Pins and whole-layer obstructions
# ----------------------------------------------------------------------------

set raw $::env(STAGE_OUT).raw
write_abstract_lef -bloat_occupied_layers $raw

# The written abstract is read back, so the cut follows exactly the pin
# shapes that it holds.
read_lef -library $raw
set master [[ord::get_db] findMaster $::env(TOP)]
if {$master eq "NULL"} {
  error "$raw holds no macro $::env(TOP)"
}
set outline [odb::newSetFromRect 0 0 [$master getWidth] [$master getHeight]]

set pin_shapes {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend pin_shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# ----------------------------------------------------------------------------
# Cut around pins and straps
# ----------------------------------------------------------------------------

# Each layer stays blocked over the outline, less every pin shape on it
# bloated by the layer's minimum spacing. Any shape of another net lies at
# least that far from the pin in a clean layout, so it stays under the
# obstruction, and the gap left beside a pin is too narrow for a chip wire.
set obstructions {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[dict exists $obstructions $layer]} continue
  set cut $outline
  if {[dict exists $pin_shapes $layer]} {
    set spacing [[$tech findLayer $layer] getSpacing]
    if {$spacing <= 0} {
      error "$layer has no minimum spacing to cut the obstruction by"
    }
    foreach shape [dict get $pin_shapes $layer] {
      lassign $shape x0 y0 x1 y1
      set cut [odb::subtractSet $cut [odb::newSetFromRect [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
                                        [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]]
    }
    set cut [odb::andSet $cut $outline]
  }
  dict set obstructions $layer [odb::getRectangles $cut]
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

proc microns {value} {
  return [expr {$value % $::dbu == 0 ? $value / $::dbu : $value / double($::dbu)}]
}

set text "  OBS\n"
dict for {layer rects} $obstructions {
  append text "    LAYER $layer ;\n"
  foreach rect $rects {
    append text "     RECT  [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]] ;\n"
  }
}
append text "  END\n"

set file [open $raw]
set lef [read $file]
close $file
set start [string first "\n  OBS\n" $lef]
set end   [string first "\n  END\n" $lef $start]
if {$start < 0 || $end < 0} {
  error "$raw has no OBS section"
}
set file [open $::env(STAGE_OUT) w]
puts -nonewline $file [string replace $lef [expr {$start + 1}] [expr {$end + 6}] $text]
close $file
file delete $raw

replace_header $::env(STAGE_OUT) {^VERSION } [view_banner $::env(STAGE_OUT) \
  "LEF abstract of the read channel macro" flow/views_abstract.tcl [list \
  "Signal pins sit on Metal3 on the west and east edges and on Metal4 on the north and south edges, as in the pin map. The TopMetal1 supply straps are the VDD and VSS pins. Every layer that the block uses is an obstruction over the whole outline, less each pin shape on that layer bloated by the layer's minimum spacing, so the chip reaches the signal pins from outside the outline and drops TopVia2 vias from TopMetal2 onto the straps. TopMetal2 is left to the chip."]]
