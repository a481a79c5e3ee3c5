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

# Each pin shape, supply straps included, with the net it belongs to and
# its clearance: the shape bloated by its layer's minimum spacing.
set clearances {}
foreach mterm [$macro getMTerms] {
  set bterm [$block findBTerm [$mterm getName]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    set net_name [$mterm getName]
  } else {
    set net_name [[$bterm getNet] getName]
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      if {$spacing <= 0} {
        puts "FAIL  [$layer getName] has no minimum spacing to clear [$mterm getName] by"
        exit 1
      }
      dict lappend clearances [$layer getName] [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
        [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}] $net_name [$mterm getName]]
    }
  }
}

proc area_of {set} {
  set total 0
  foreach rect [odb::getRectangles $set] {
    set total [expr {$total + double([$rect dx]) * [$rect dy]}]
  }
  return $total
}

# Every layer that the block uses is blocked over the outline, but for the
# clearances of the pins on it.
set outline [odb::newSetFromRect 0 0 $width $height]
set open_layers {}
set blocked_pins {}
foreach layer $routing {
  set covered [odb::newSetFromRect 0 0 0 0]
  foreach box [$macro getObstructions] {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
    set covered [odb::orSet $covered [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  set cleared [odb::newSetFromRect 0 0 0 0]
  if {[dict exists $clearances $layer]} {
    foreach clearance [dict get $clearances $layer] {
      lassign $clearance x0 y0 x1 y1 net_name pin_name
      set around [odb::newSetFromRect $x0 $y0 $x1 $y1]
      set cleared [odb::orSet $cleared $around]
      if {[area_of [odb::andSet $around $covered]] > 0} {
        lappend blocked_pins "$pin_name on $layer"
      }
    }
  }
  if {$layer in $in_use && [area_of [odb::subtractSet [odb::subtractSet $outline $cleared] $covered]] > 0} {
    lappend open_layers $layer
  }
}
verdict obstructions [expr {[llength $in_use] > 0 && [llength $open_layers] == 0}] \
  "the block uses [join $in_use {, }]; [llength $open_layers] not blocked over the outline outside the pins' clearances [lrange $open_layers 0 2]"

verdict pin_access [expr {[dict size $clearances] > 0 && [llength $blocked_pins] == 0}] \
  "[llength $blocked_pins] pin shapes with an obstruction within their layer's minimum spacing [lrange $blocked_pins 0 2]"

# ----------------------------------------------------------------------------
# Layout inside the clearances
# ----------------------------------------------------------------------------

# The cut is honest only if no shape of another net in the final layout
# reaches into a pin's clearance. The clearances are sorted into a coarse
# grid, so that each shape is tested against the few near it.
set bucket [expr {round(50 * $dbu)}]
set buckets {}
dict for {layer entries} $clearances {
  foreach entry $entries {
    lassign $entry x0 y0 x1 y1
    for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
      for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
        dict lappend buckets "$layer $i $j" $entry
      }
    }
  }
}

set intruders {}
set tested 0
proc test_shape {layer net_name x0 y0 x1 y1} {
  global buckets bucket intruders tested
  incr tested
  for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
    for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
      if {![dict exists $buckets "$layer $i $j"]} continue
      foreach entry [dict get $buckets "$layer $i $j"] {
        lassign $entry cx0 cy0 cx1 cy1 owner pin_name
        if {$owner eq $net_name} continue
        if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
          dict set intruders "$net_name in $pin_name on $layer" 1
        }
      }
    }
  }
}

proc test_via {via net_name x y} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    test_shape [$layer getName] $net_name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

# Patches count too, so the shapes are read one by one rather than by path.
set shapes [odb::new_dbWireShapeItr]
set shape  [odb::new_dbShape]
foreach net [$block getNets] {
  set net_name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        test_via $via $net_name $x $y
      } else {
        test_shape [[$shape getTechLayer] getName] $net_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        test_via $via $net_name $x $y
      } else {
        test_shape [[$sbox getTechLayer] getName] $net_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}

# Cells and macros: their pins count as their nets, their obstructions as
# no net at all.
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  for {set i [expr {[$box xMin] / $bucket}]} {$i <= [$box xMax] / $bucket && !$near} {incr i} {
    for {set j [expr {[$box yMin] / $bucket}]} {$j <= [$box yMax] / $bucket} {incr j} {
      foreach layer [dict keys $clearances] {
        if {[dict exists $buckets "$layer $i $j"]} { set near 1 }
      }
    }
  }
  if {!$near} continue
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set net_name [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach pin_box [$mpin getGeometry] {
        if {[$pin_box getTechLayer] eq "NULL"} continue
        set rect [odb::new_Rect [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
        $transform apply $rect
        test_shape [[$pin_box getTechLayer] getName] $net_name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      }
    }
  }
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[$obstruction getTechLayer] eq "NULL"} continue
    set rect [odb::new_Rect [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
    $transform apply $rect
    test_shape [[$obstruction getTechLayer] getName] "-" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}
verdict clearances [expr {$tested > 0 && [dict size $intruders] == 0}] \
  "$tested layout shapes against [llength [dict keys $buckets]] clearance cells; [dict size $intruders] shapes of other nets inside a pin's clearance [lrange [dict keys $intruders] 0 2]"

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
