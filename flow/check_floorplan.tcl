# ============================================================================
# check_floorplan.tcl  Placed design against the floorplan targets
# ============================================================================

source flow/setup.tcl
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set tech  [$db getTech]

set failures 0
set checks   0
proc verdict {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "ok    $name: $detail"
  } else {
    incr failures
    puts "miss  $name: $detail"
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core        [$block getCoreArea]
set die         [$block getDieArea]
set core_x      [expr {[$core xMin] / $dbu}]
set core_y      [expr {[$core yMin] / $dbu}]
set core_width  [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set die_height  [expr {[$die dy] / $dbu}]
set ratio       [expr {$core_width / $core_height}]

verdict outline [expr {abs($ratio - 1.5) <= 0.015}] \
  [format "core %.1f x %.1f um, width over height %.3f (1.5, long edges north and south)" $core_width $core_height $ratio]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The start counts the synthesized cells, each flop at the size of its scan
# twin, and the SRAMs; the placed figure adds what placement put in.
proc area_of {master} {
  expr {double([$master getWidth]) * [$master getHeight]}
}
proc counted_area {db master} {
  set name [$master getName]
  if {[string match sg13g2_dfrbp* $name]} {
    return [area_of [$db findMaster "sg13g2_s[string range $name 7 end]"]]
  }
  return [area_of $master]
}

set netlist [open $::env(SYNTH_NETLIST)]
set text    [read $netlist]
close $netlist
set start_area 0.0
foreach {line name} [regexp -all -inline -line {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s} $text] {
  set start_area [expr {$start_area + [counted_area $db [$db findMaster $name]]}]
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [counted_area $db [$inst getMaster]]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set start     [expr {100.0 * $start_area / $core_area}]
set placed    [expr {100.0 * $placed_area / $core_area}]

verdict start_utilization [expr {abs($start - 62.0) <= 1.0}] [format "%.1f %% (62 %%)" $start]
verdict placed_utilization [expr {$placed <= 68.0}] [format "%.1f %% (at most 68 %%, room for the tree and repair)" $placed]

# ----------------------------------------------------------------------------
# SRAM sandwiches
# ----------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
verdict sram_count [expr {[llength $srams] == 6}] "[llength $srams] SRAMs (6)"

set sandwiches {}
foreach inst $srams {
  set name [$inst getName]
  set box  [$inst getBBox]
  set west [expr {[$box xMin] / $dbu - $core_x}]
  set east [expr {[$box xMax] / $dbu - $core_x}]
  if {![regexp {delay_([acb])[^a-z].*bank_?([01])} $name -> beam bank]} {
    verdict sram_name 0 "$name names no beam and bank"
    continue
  }
  set wanted [expr {$bank == 1 ? "R0" : "MX"}]
  verdict orientation/$name [expr {[$inst getOrient] eq $wanted}] "[$inst getOrient] ($wanted)"
  verdict fixed/$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
  verdict sram_block/$name [expr {$west >= 180.0 && $east <= 1000.0}] [format "x %.1f to %.1f um in the core (180 to 1000)" $west $east]

  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    verdict halo/$name 0 "no halo"
  } else {
    set least [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) / $dbu}]
    verdict halo/$name [expr {$least >= 10.0}] [format "%.1f um (at least 10)" $least]
  }
  dict set sandwiches $beam $bank $inst
}

# Sandwich order, channel and spacing
set previous_bottom ""
foreach beam {a c b} {
  if {![dict exists $sandwiches $beam 0] || ![dict exists $sandwiches $beam 1]} {
    verdict sandwich/$beam 0 "both banks needed"
    continue
  }
  set upper [[dict get $sandwiches $beam 1] getBBox]
  set lower [[dict get $sandwiches $beam 0] getBBox]
  set channel [expr {([$upper yMin] - [$lower yMax]) / $dbu}]
  verdict channel/$beam [expr {$channel >= 110.0 && $channel <= 130.0}] [format "%.1f um between the pin edges (about 120)" $channel]
  verdict stacked/$beam [expr {[$upper xMin] == [$lower xMin]}] "bank 1 straight over bank 0"
  if {$previous_bottom ne ""} {
    set gap [expr {($previous_bottom - [$upper yMax]) / $dbu}]
    verdict gap/$beam [expr {$gap >= 40.0}] [format "%.1f um below the sandwich to the north (at least 40)" $gap]
  }
  set previous_bottom [$lower yMin]

  # Soft blockages at both mouths of the channel
  set mouths 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {[$box yMin] < [$lower yMax] || [$box yMax] > [$upper yMin]} continue
    if {[$box xMin] <= [$lower xMin] && [$box xMax] > [$lower xMin]} { incr mouths }
    if {[$box xMin] < [$lower xMax] && [$box xMax] >= [$lower xMax]} { incr mouths }
  }
  verdict mouths/$beam [expr {$mouths >= 2}] "$mouths soft blockages at the channel mouths (2)"
}

# No row and no cell within a halo
set intruders 0
set rows_in   0
foreach inst $srams {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} continue
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - [$halo xMin]}]
  set y1 [expr {[$box yMin] - [$halo yMin]}]
  set x2 [expr {[$box xMax] + [$halo xMax]}]
  set y2 [expr {[$box yMax] + [$halo yMax]}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x2 && [$r xMax] > $x1 && [$r yMin] < $y2 && [$r yMax] > $y1} { incr rows_in }
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set o [$other getBBox]
    if {[$o xMin] < $x2 && [$o xMax] > $x1 && [$o yMin] < $y2 && [$o yMax] > $y1} { incr intruders }
  }
}
verdict keep_out_rows [expr {$rows_in == 0}] "$rows_in rows inside SRAM halos"
verdict keep_out_cells [expr {$intruders == 0}] "$intruders cells inside SRAM halos"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc side_of {name} {
  switch -glob -- $name {
    clk - rst_n - fe_* { return {west Metal3} }
    dm_* - pclk - presetn - psel - penable - pwrite - paddr* - pwdata* - prdata* - pready - pslverr { return {east Metal3} }
    sync_in* - scan_in* - scan_en - test_mode { return {south Metal4} }
    sync_out* - scan_out* - scan_en_out - test_mode_out { return {north Metal4} }
  }
  return {none none}
}

set pins {}
set wrong {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set shapes [$bterm getBPins]
  if {[llength $shapes] != 1} {
    lappend wrong "$name has [llength $shapes] pins"
    continue
  }
  set boxes [[lindex $shapes 0] getBoxes]
  set box   [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  dict set pins $name [list $side $layer $x $y]
  if {[list $side $layer] ne [side_of $name]} {
    lappend wrong "$name on $side $layer, not [side_of $name]"
  }
}
verdict pin_sides [expr {[llength $wrong] == 0}] "[dict size $pins] signal pins; [llength $wrong] misplaced [lrange $wrong 0 4]"

set clk_y [lindex [dict get $pins clk] 3]
set lowest 1
dict for {name pin} $pins {
  if {[lindex $pin 0] eq "west" && [lindex $pin 3] < $clk_y} { set lowest 0 }
}
verdict clock_pin [expr {$lowest && $clk_y - $core_y < 50.0}] [format "clk at y %.2f um, lowest on the west edge" $clk_y]

# North over south, over the east half and clear of the SRAM block
set partners {}
for {set bit 0} {$bit < 24} {incr bit} { lappend partners "sync_in\[$bit\]" "sync_out\[$bit\]" }
for {set chain 0} {$chain < 18} {incr chain} { lappend partners "scan_in\[$chain\]" "scan_out\[$chain\]" }
lappend partners scan_en scan_en_out test_mode test_mode_out

set unmatched {}
set west_of_half {}
foreach {south north} $partners {
  if {![dict exists $pins $south] || ![dict exists $pins $north]} {
    lappend unmatched "$south/$north missing"
    continue
  }
  lassign [dict get $pins $south] - south_layer south_x
  lassign [dict get $pins $north] - north_layer north_x
  if {$south_x != $north_x || $south_layer ne $north_layer} {
    lappend unmatched "$north at $north_x $north_layer over $south at $south_x $south_layer"
  }
  if {$south_x - $core_x < $core_width / 2 || $south_x - $core_x < 1000.0} {
    lappend west_of_half $south
  }
}
verdict pin_match [expr {[llength $unmatched] == 0}] "[expr {[llength $partners] / 2}] pairs; [llength $unmatched] apart [lrange $unmatched 0 2]"
verdict pin_east_half [expr {[llength $west_of_half] == 0}] "[llength $west_of_half] south pins west of the east half or over the SRAM block"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
set routing   [$tech findLayer $::env(MAX_ROUTING_LAYER)]
verdict routing_layers [expr {$routing ne "NULL" && [$routing getRoutingLevel] <= $top_level}] \
  "signals up to $::env(MAX_ROUTING_LAYER) (TopMetal1 at most)"

set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        if {[[$via getTopLayer] getRoutingLevel] > $top_level} { incr above }
      } elseif {[[$wire getTechLayer] getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr above }
    }
  }
}
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getRoutingLevel] > $top_level} { incr above }
}
verdict top_layer [expr {$above == 0}] "$above shapes, pins or track grids above TopMetal1"

# Supply pins: each TopMetal1 strap is a pin over the full height
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
        set full [expr {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]}]
        dict set straps [$box xMin] [expr {[dict exists $straps [$box xMin]] ? max($full, [dict get $straps [$box xMin]]) : $full}]
      }
    }
  }
}
set short [llength [lsearch -all [dict values $straps] 0]]
verdict supply_pins [expr {[dict size $straps] > 0 && $short == 0}] "[dict size $straps] TopMetal1 supply straps, $short short of the full height"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A chain is traced from its scan_in port through buffers and delay cells
# to the next scan data pin, and ends at a lock-up latch that drives its
# scan_out port. The clock port and edge of each flop are traced as in
# the stitching.
proc scan_next {net} {
  set found {}
  set nets [list $net 0]
  while {[llength $nets]} {
    lassign $nets net inverted
    set nets [lrange $nets 2 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst   [$pin getInst]
      set master [[$inst getMaster] getName]
      set name   [[$pin getMTerm] getName]
      if {$name eq "SCD" || ($name eq "D" && [string match sg13g2_dllrq_* $master])} {
        lappend found $inst
        if {$inverted} {
          lappend found inverted
        }
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend nets [[$inst findITerm X] getNet] $inverted
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
  }
  return $found
}

proc scan_port {inst} {
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[[$pin getInst] getMaster] getName]]} {
        lappend nets [[[$pin getInst] findITerm X] getNet]
      }
    }
  }
  return ""
}

proc clock_source {iterm} {
  set inverted 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {none rise}
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return [list [[lindex [$net getBTerms] 0] getName] [expr {$inverted % 2 ? "fall" : "rise"}]]
    }
    set inst [$driver getInst]
    switch -glob -- [[$inst getMaster] getName] {
      sg13g2_slgcp_* - sg13g2_lgcp_* { set iterm [$inst findITerm CLK] }
      sg13g2_buf_*                   { set iterm [$inst findITerm A] }
      sg13g2_inv_*                   { set iterm [$inst findITerm A]; incr inverted }
      default                        { return {none rise} }
    }
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
verdict scan_flops [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops plain flops"

set chained  0
set lengths  {}
set problems {}
for {set chain 0} {$chain < 18} {incr chain} {
  set domain [expr {$chain < 16 ? "clk" : "pclk"}]
  set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last   ""
  set edge   ""
  set latch  0
  set tail   ""
  while {1} {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      lappend problems "chain $chain splits or stops after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set inst [lindex $next 0]
    if {[string match sg13g2_dllrq_* [[$inst getMaster] getName]]} {
      lassign [clock_source [$inst findITerm GATE_N]] port -
      if {$port ne $domain} {
        lappend problems "chain $chain lock-up latch [$inst getName] on $port"
      }
      set port [scan_port $inst]
      if {$port ne ""} {
        set tail $port
        break
      }
      set latch 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    lassign [clock_source [$inst findITerm CLK]] port this_edge
    if {$port ne $domain} {
      lappend problems "chain $chain holds [$inst getName] of $port"
    }
    if {$edge eq "" && $this_edge ne "rise"} {
      lappend problems "chain $chain begins on a falling edge"
    }
    if {$edge eq "rise" && $this_edge eq "fall" && !$latch} {
      lappend problems "chain $chain steps to a falling edge without a lock-up latch at [$inst getName]"
    }
    set edge  $this_edge
    set latch 0
    set last  $inst
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  if {$tail ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain ends at '$tail'"
  }
  if {$last ne "" && [regexp {\.stage1\$} [$last getName]]} {
    lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
  }
  dict lappend lengths $domain $length
  incr chained $length
}
verdict scan_chains [expr {[llength $problems] == 0}] "18 chains; [llength $problems] faults [lrange $problems 0 2]"
verdict scan_coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains"
set spread {}
dict for {domain list} $lengths {
  lappend spread "$domain [tcl::mathfunc::min {*}$list]-[tcl::mathfunc::max {*}$list]"
}
set balanced 1
dict for {domain list} $lengths {
  if {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list] > 2} {
    set balanced 0
  }
}
verdict scan_balance $balanced "lengths [join $spread {, }] (within 2 flops in each domain)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "FAIL $failures of $checks floorplan checks"
  exit 1
}
puts "PASS $checks floorplan checks"
