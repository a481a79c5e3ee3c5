# ============================================================================
# report_units.tcl  Where each top-level unit lies in the layout
# ============================================================================

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set out   $::env(UNITS_OUT)

# ----------------------------------------------------------------------------
# Units by name
# ----------------------------------------------------------------------------

# Registers, clock gates and tie cells keep the instance path of the RTL. The
# canceller's two neighbor filters are kept apart from its center path, and
# the four reset synchronizers and the write-gate synchronizer count as one.
# The sync bus register and the scan chain ends sit at the top level.
proc unit_of_name {name} {
  if {[regexp {^u_canceller\.(u_neighbor_[ab])\.} $name -> neighbor]} {
    return u_canceller.$neighbor
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    if {[regexp {^u_(clk|pclk)_reset} $unit] || $unit eq "u_write_gate_sync"} {
      return resets
    }
    return $unit
  }
  if {[string match clkbuf* $name]} {
    return clock_tree
  }
  if {[string match sync_out* $name]} {
    return sync_bus
  }
  if {[string match scan_* $name]} {
    return scan
  }
  return ""
}

set label   {}
set pending {}
set macros  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set name [$inst getName]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set unit [unit_of_name $name]
  if {$unit ne ""} {
    dict set label $name $unit
  } else {
    lappend pending $inst
  }
}
set named [dict size $label]

# ----------------------------------------------------------------------------
# Unnamed cells by the units that they drive
# ----------------------------------------------------------------------------

# Synthesis and repair give logic and buffers bare numbers. A cell joins the
# unit that most of its loads belong to, and one that drives only ports or
# unnamed cells takes the unit of its drivers.
proc neighbors {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$direction eq "loads" && [$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend found [[$other getInst] getName]
        }
      }
    } elseif {$direction eq "drivers" && [$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend found [[$other getInst] getName]
        }
      }
    }
  }
  return $found
}

# A clock buffer drives every register's clock pin, so it gets no vote.
proc majority {names} {
  global label
  set votes {}
  foreach name $names {
    if {[dict exists $label $name] && [dict get $label $name] ne "clock_tree"} {
      dict incr votes [dict get $label $name]
    }
  }
  set best ""
  set most 0
  foreach unit [lsort [dict keys $votes]] {
    if {[dict get $votes $unit] > $most} {
      set best $unit
      set most [dict get $votes $unit]
    }
  }
  return $best
}

# Each pass sees only the labels of the passes before it, so the result does
# not depend on the order of the cells.
foreach direction {loads drivers} {
  set links {}
  foreach inst $pending {
    dict set links [$inst getName] [neighbors $inst $direction]
  }
  set passes 0
  while {1} {
    set found {}
    set left  {}
    foreach inst $pending {
      set unit [majority [dict get $links [$inst getName]]]
      if {$unit ne ""} {
        lappend found [$inst getName] $unit
      } else {
        lappend left $inst
      }
    }
    if {![llength $found]} {
      break
    }
    dict for {name unit} $found {
      dict set label $name $unit
    }
    set pending $left
    incr passes
  }
  puts "UNITS by $direction: $passes passes, [llength $pending] cells left"
}
foreach inst $pending {
  dict set label [$inst getName] top
}

# ----------------------------------------------------------------------------
# Boxes and centroids
# ----------------------------------------------------------------------------

# Coordinates are in um from the core's lower left corner, as in the
# floorplan script.
set origin_x [$core xMin]
set origin_y [$core yMin]
set boxes {}
set cells [open $out.cells.csv w]
puts $cells "unit,x1,y1,x2,y2"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $label $name]} {
    continue
  }
  set unit [dict get $label $name]
  set box  [$inst getBBox]
  set x1 [expr {([$box xMin] - $origin_x) / $dbu}]
  set y1 [expr {([$box yMin] - $origin_y) / $dbu}]
  set x2 [expr {([$box xMax] - $origin_x) / $dbu}]
  set y2 [expr {([$box yMax] - $origin_y) / $dbu}]
  puts $cells [format "%s,%.2f,%.2f,%.2f,%.2f" $unit $x1 $y1 $x2 $y2]
  dict lappend xs $unit [expr {($x1 + $x2) / 2}]
  dict lappend ys $unit [expr {($y1 + $y2) / 2}]
  dict lappend areas $unit [expr {($x2 - $x1) * ($y2 - $y1)}]
  if {[dict exists $boxes $unit]} {
    lassign [dict get $boxes $unit] left right bottom top
    dict set boxes $unit [list [expr {min($left, $x1)}] [expr {max($right, $x2)}] [expr {min($bottom, $y1)}] [expr {max($top, $y2)}]]
  } else {
    dict set boxes $unit [list $x1 $x2 $y1 $y2]
  }
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict incr registers $unit
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  puts $cells [format "sram,%.2f,%.2f,%.2f,%.2f" \
    [expr {([$box xMin] - $origin_x) / $dbu}] [expr {([$box yMin] - $origin_y) / $dbu}] \
    [expr {([$box xMax] - $origin_x) / $dbu}] [expr {([$box yMax] - $origin_y) / $dbu}]]
}
close $cells

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# Data-flow order, west to east
set order {resets u_gain_c u_gain_a u_gain_b u_timing_loop u_delay_c u_delay_a u_delay_b
           u_canceller.u_neighbor_a u_canceller.u_neighbor_b u_canceller u_equalizer u_adapt
           u_viterbi u_lock_detect u_regs u_cfg_cdc sync_bus scan top clock_tree}
foreach unit [dict keys $xs] {
  if {$unit ni $order} {
    error "UNITS unit $unit has no place in the table"
  }
}

# The box holds every cell of the unit, and the 90 % box the middle 90 % of
# their centres in each direction, which leaves out the buffers on its long
# wires.
set table [open $out.csv w]
puts $table "unit,cells,registers,area_um2,centroid_x,centroid_y,x_min,x_max,y_min,y_max,x_p05,x_p95,y_p05,y_p95"
set text [open $out.rpt w]
puts $text [format "Core %.2f x %.2f um, coordinates from its lower left corner; %d of %d cells named" \
  [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $named [dict size $label]]
puts $text ""
puts $text [format "%-26s %7s %6s %9s  %-13s  %-16s  %-16s  %-16s  %-16s" unit cells regs "area um2" "centroid" \
  "x, 90 % box" "y, 90 % box" "x, all" "y, all"]
foreach unit $order {
  if {![dict exists $xs $unit]} {
    error "UNITS no cells found for $unit"
  }
  set x [dict get $xs $unit]
  set y [dict get $ys $unit]
  set total 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach cx $x cy $y area [dict get $areas $unit] {
    set total [expr {$total + $area}]
    set sum_x [expr {$sum_x + $area * $cx}]
    set sum_y [expr {$sum_y + $area * $cy}]
  }
  set count [llength $x]
  set regs  [expr {[dict exists $registers $unit] ? [dict get $registers $unit] : 0}]
  set box   [dict get $boxes $unit]
  set values [list [expr {$sum_x / $total}] [expr {$sum_y / $total}] {*}$box \
    [percentile $x 0.05] [percentile $x 0.95] [percentile $y 0.05] [percentile $y 0.95]]
  puts $table [join [list $unit $count $regs [format %.0f $total] {*}[lmap value $values { format %.1f $value }]] ,]
  lassign $values centre_x centre_y x_min x_max y_min y_max x05 x95 y05 y95
  puts $text [format "%-26s %7d %6d %9.0f  %5.0f %5.0f    %5.0f to %5.0f    %5.0f to %5.0f    %5.0f to %5.0f    %5.0f to %5.0f" \
    $unit $count $regs $total $centre_x $centre_y $x05 $x95 $y05 $y95 $x_min $x_max $y_min $y_max]
}
close $table

# ----------------------------------------------------------------------------
# Pins and SRAMs
# ----------------------------------------------------------------------------

puts $text ""
foreach {group patterns} {
  clock          {clk}
  front_end      {rst_n fe_valid fe_freq*}
  beam_b         {fe_data_b*}
  beam_c         {fe_data_c*}
  beam_a         {fe_data_a*}
  apb            {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}
  demodulator    {dm_*}
  south          {sync_in* scan_in* scan_en test_mode}
  north          {sync_out* scan_out* scan_en_out test_mode_out}
} {
  set px {}
  set py {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit} {
      continue
    }
    set box [$bterm getBBox]
    lappend px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $origin_x / $dbu}]
    lappend py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - $origin_y / $dbu}]
  }
  if {![llength $px]} {
    error "UNITS no pins for $group"
  }
  puts $text [format "pins %-14s %3d  x %7.1f to %7.1f  y %7.1f to %7.1f" $group [llength $px] \
    [percentile $px 0.0] [percentile $px 1.0] [percentile $py 0.0] [percentile $py 1.0]]
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set box [$inst getBBox]
  puts $text [format "sram %-26s x %7.1f to %7.1f  y %7.1f to %7.1f  %s" [$inst getName] \
    [expr {([$box xMin] - $origin_x) / $dbu}] [expr {([$box xMax] - $origin_x) / $dbu}] \
    [expr {([$box yMin] - $origin_y) / $dbu}] [expr {([$box yMax] - $origin_y) / $dbu}] [$inst getOrient]]
}
close $text
puts "UNITS written to $out.rpt"
