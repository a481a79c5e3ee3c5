# ============================================================================
# check_lef.tcl  LEF abstract against the pin map and final layout
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(CHECK_DEF)
read_lef $::env(CHECK_LEF)

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set macro [$db findMaster $::env(TOP)]

set failures 0
set checks   0
proc verdict {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts [string trimright "ok    $name: $detail"]
  } else {
    incr failures
    puts [string trimright "miss  $name: $detail"]
  }
}

if {$macro eq "NULL"} {
  puts "FAIL  $::env(CHECK_LEF) holds no macro $::env(TOP)"
  exit 1
}

proc microns {value} {
  format %.3f [expr {$value / $::dbu}]
}

# Edge that a pin shape touches, or none
proc edge_of {box width height} {
  if {[$box xMin] <= 0} { return west }
  if {[$box xMax] >= $width} { return east }
  if {[$box yMin] <= 0} { return south }
  if {[$box yMax] >= $height} { return north }
  return none
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set width  [$die dx]
set height [$die dy]
verdict outline [expr {[$macro getType] eq "BLOCK" && [$macro getWidth] == $width && [$macro getHeight] == $height \
                       && [$die xMin] == 0 && [$die yMin] == 0}] \
  "CLASS [$macro getType], [microns [$macro getWidth]] x [microns [$macro getHeight]] um against the die's [microns $width] x [microns $height] um"

# ----------------------------------------------------------------------------
# Signal pins against the pin map and the layout
# ----------------------------------------------------------------------------

# One row of the map for each pin shape, as name direction layer x y width
# height in um, read after the banner.
set map_rows {}
set file [open $::env(CHECK_PINS)]
set header ""
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {$header eq ""} {
    set header $line
    continue
  }
  set fields [split $line ,]
  lassign $fields name bus bit direction edge layer x y shape_width shape_height
  dict lappend map_rows $name [list $direction $layer $x $y $shape_width $shape_height]
}
close $file
if {![string match "pin,bus,bit,direction,edge,layer,x_um,y_um,width_um,height_um*" $header]} {
  puts "FAIL  $::env(CHECK_PINS) has no pin map header"
  exit 1
}

proc shape_of {direction box} {
  list [string tolower $direction] [[$box getTechLayer] getName] \
    [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]] \
    [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]] \
    [microns [expr {[$box xMax] - [$box xMin]}]] [microns [expr {[$box yMax] - [$box yMin]}]]
}

set lef_rows {}
set lef_edges {}
foreach mterm [$macro getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend lef_rows [$mterm getName] [shape_of [$mterm getIoType] $box]
      dict lappend lef_edges [$mterm getName] [list [edge_of $box $width $height] [[$box getTechLayer] getName]]
    }
  }
}

set layout_rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend layout_rows [$bterm getName] [shape_of [$bterm getIoType] $box]
    }
  }
}

# Pins whose shapes differ between two tables, or that one of them lacks
proc differences {first second} {
  set found {}
  foreach name [lsort -unique [concat [dict keys $first] [dict keys $second]]] {
    if {![dict exists $first $name] || ![dict exists $second $name]} {
      lappend found "$name in one only"
    } elseif {[lsort [dict get $first $name]] ne [lsort [dict get $second $name]]} {
      lappend found "$name ([join [lindex [dict get $first $name] 0]] against [join [lindex [dict get $second $name] 0]])"
    }
  }
  return $found
}

set apart [differences $lef_rows $map_rows]
verdict pin_map [expr {[llength $apart] == 0 && [dict size $lef_rows] > 0}] \
  "[dict size $lef_rows] LEF signal pins, [dict size $map_rows] in the pin map; [llength $apart] differ [lrange $apart 0 2]"

set apart [differences $map_rows $layout_rows]
verdict pin_map_layout [expr {[llength $apart] == 0}] \
  "[dict size $layout_rows] signal pins in the DEF; [llength $apart] differ from the pin map [lrange $apart 0 2]"

# West and east on Metal3, north and south on Metal4, each on its edge
set wrong {}
dict for {name shapes} $lef_edges {
  foreach shape $shapes {
    lassign $shape edge layer
    set wanted [dict get {west Metal3 east Metal3 north Metal4 south Metal4 none -} $edge]
    if {$layer ne $wanted} {
      lappend wrong "$name on $edge $layer"
    }
  }
}
verdict pin_layers [expr {[llength $wrong] == 0}] \
  "Metal3 east and west, Metal4 north and south; [llength $wrong] pin shapes elsewhere [lrange $wrong 0 2]"

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# Each full-height TopMetal1 strap of the layout must be a pin shape of its
# net, which is the only kind of shape the supply pins may have.
set problems {}
set straps 0
foreach {name use} {VDD POWER VSS GROUND} {
  set mterm [$macro findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend problems "no pin $name"
    continue
  }
  if {[$mterm getSigType] ne $use} {
    lappend problems "$name is USE [$mterm getSigType]"
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne "TopMetal1"} {
        lappend problems "$name has a shape on $layer"
      }
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend problems "no net $name in the DEF"
    continue
  }
  set net_straps 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
      if {[$wire yMin] > 0 || [$wire yMax] < $height} continue
      incr net_straps
      if {[list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] ni $shapes} {
        lappend problems "$name strap at x [microns [$wire xMin]] um is no pin shape"
      }
    }
  }
  if {$net_straps == 0} {
    lappend problems "$name has no full-height TopMetal1 strap in the DEF"
  }
  incr straps $net_straps
}
verdict supply_pins [expr {[llength $problems] == 0}] \
  "VDD USE POWER and VSS USE GROUND over $straps TopMetal1 straps; [llength $problems] faults [lrange $problems 0 2]"

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# The routing layers that the block uses: its cells' shapes, its supply
# wires and pins, and every layer that a routed signal wire names in the DEF.
set used {}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} { dict set used [[$box getTechLayer] getName] 1 }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} { dict set used [[$box getTechLayer] getName] 1 }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { dict set used [[$wire getTechLayer] getName] 1 }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set used [[$box getTechLayer] getName] 1
    }
  }
}
set file [open $::env(CHECK_DEF)]
set text [read $file]
close $file
set nets_at [string first "\nNETS " $text]
if {$nets_at < 0} {
  puts "FAIL  $::env(CHECK_DEF) has no NETS section"
  exit 1
}
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  lappend routing [$layer getName]
  if {[regexp -start $nets_at -- "(ROUTED|NEW) [$layer getName] " $text]} {
    dict set used [$layer getName] 1
  }
}
unset text

set in_use [lmap layer $routing { expr {[dict exists $used $layer] ? $layer : [continue]} }]
set open_layers {}
foreach layer $in_use {
  set covered 0
  foreach box [$macro getObstructions] {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_layers $layer
  }
}
verdict obstructions [expr {[llength $in_use] > 0 && [llength $open_layers] == 0}] \
  "the block uses [join $in_use {, }]; [llength $open_layers] not blocked over the outline [lrange $open_layers 0 2]"

# ----------------------------------------------------------------------------
# Chip layers
# ----------------------------------------------------------------------------

# TopMetal2 and the cut below it belong to the chip: no pin or obstruction
# of the abstract may stand there.
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
set chip_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    lappend chip_layers [$layer getName]
  }
}
lappend chip_layers TopVia2

set above {}
foreach box [$macro getObstructions] {
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $chip_layers} {
    lappend above "obstruction on [[$box getTechLayer] getName]"
  }
}
foreach mterm [$macro getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $chip_layers} {
        lappend above "[$mterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict top_layer [expr {[llength $above] == 0}] \
  "[llength $above] shapes on [join $chip_layers { or }] [lrange $above 0 2]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "FAIL  $failures of $checks LEF checks"
  exit 1
}
puts "PASS  $checks LEF checks"
