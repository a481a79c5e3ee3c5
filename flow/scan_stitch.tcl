# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location, then placed again
# ============================================================================

source flow/setup.tcl
source flow/constraints.tcl

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Clock and edge of every scan flop
# ----------------------------------------------------------------------------

# A flop's clock is traced back through clock gates, buffers and inverters
# to its port. An odd count of inverters makes it a falling-edge flop, as the
# SRAM wrappers' launch flops are.
proc clock_of {iterm} {
  set inverted 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "SCAN [[$iterm getInst] getName] has an open clock pin"
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      set port [lindex [$net getBTerms] 0]
      return [list [$port getName] [expr {$inverted % 2 ? "fall" : "rise"}]]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
      sg13g2_slgcp_* - sg13g2_lgcp_* { set iterm [$inst findITerm CLK] }
      sg13g2_buf_*                   { set iterm [$inst findITerm A] }
      sg13g2_inv_*                   { set iterm [$inst findITerm A]; incr inverted }
      default { error "SCAN clock of [[$iterm getInst] getName] comes from $master" }
    }
  }
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    dict set flops $inst [clock_of [$inst findITerm CLK]]
  }
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------

# A synchronizer's first stage may feed its second stage alone, so the pair
# stays together in its chain, first stage ahead, and a chain never ends on
# a first stage. Pairs are found by name and held to their wiring.
set partner {}
dict for {inst clock} $flops {
  if {![regexp {^(.+)\.stage1\$} [$inst getName] -> prefix]} {
    continue
  }
  set loads {}
  foreach pin [[[$inst findITerm Q] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  set second [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] ne [[$second getMaster] findMTerm D]
      || ![regexp "^[string map {. \\.} $prefix]\\.(q|stage2)\\$" [$second getName]]} {
    error "SCAN [$inst getName] does not feed its second stage alone"
  }
  dict set partner $inst $second
}
set seconds [dict values $partner]

# A unit is a flop or a synchronizer pair, placed at its first flop.
proc unit_of {inst} {
  global partner
  lassign [center_of $inst] x y
  if {[dict exists $partner $inst]} {
    return [list $x $y [list $inst [dict get $partner $inst]]]
  }
  return [list $x $y [list $inst]]
}

set units {clk,rise {} clk,fall {} pclk,rise {} pclk,fall {}}
dict for {inst clock} $flops {
  if {$inst in $seconds} {
    continue
  }
  lassign $clock port edge
  if {[dict exists $partner $inst] && [dict get $flops [dict get $partner $inst]] ne $clock} {
    error "SCAN synchronizer [$inst getName] changes clock between its stages"
  }
  dict lappend units $port,$edge [unit_of $inst]
}
if {[llength [dict get $units pclk,fall]]} {
  error "SCAN falling-edge flops on pclk are not planned for"
}

# ----------------------------------------------------------------------------
# Chain sizes
# ----------------------------------------------------------------------------

# Chains 0 to 15 take the clk flops and 16 and 17 the pclk flops, in lengths
# that differ by one flop at most within a domain.
proc flop_count {list} {
  set count 0
  foreach unit $list {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}
proc sizes {total chains} {
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend result [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  }
  return $result
}

set clk_total  [expr {[flop_count [dict get $units clk,rise]] + [flop_count [dict get $units clk,fall]]}]
set pclk_total [flop_count [dict get $units pclk,rise]]
set clk_sizes  [sizes $clk_total 16]
set pclk_sizes [sizes $pclk_total 2]

proc pin_x {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0}
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Units are taken in bands from south to north, alternately west and east
# along each band. The band height suits the density of the units, and the
# first band runs away from the side where the chain's scan_in pin lies.
proc serpentine {list head_x} {
  global dbu
  if {![llength $list]} {
    return {}
  }
  set xs [lmap unit $list { lindex $unit 0 }]
  set ys [lmap unit $list { lindex $unit 1 }]
  set x_low  [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low  [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set area   [expr {max($x_high - $x_low, 10 * $dbu) * max($y_high - $y_low, 10 * $dbu)}]
  set band   [expr {max(10 * $dbu, sqrt(3.0 * $area / [llength $list]))}]
  set west_first [expr {abs($head_x - $x_low) <= abs($head_x - $x_high)}]
  set keyed {}
  foreach unit $list {
    set row [expr {int(([lindex $unit 1] - $y_low) / $band)}]
    set eastward [expr {($row % 2 == 0) == $west_first}]
    set along [expr {$eastward ? [lindex $unit 0] : -[lindex $unit 0]}]
    lappend keyed [list $row $along $unit]
  }
  lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] { lindex $entry 2 }
}

# Takes units, nearest first to a point, until count flops are gathered.
proc nearest {list x y count} {
  set keyed [lmap unit $list { list [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}] $unit }]
  set taken {}
  set rest  {}
  set flops 0
  foreach entry [lsort -index 0 -real $keyed] {
    if {$flops < $count} {
      lappend taken [lindex $entry 1]
      incr flops [llength [lindex $entry 1 2]]
    } else {
      lappend rest [lindex $entry 1]
    }
  }
  list $taken $rest
}

# Cuts units sorted from west to east into strips of the given sizes. Each
# cut follows the running total and falls on whichever side of a
# synchronizer pair lies nearer to it.
proc strips {list sizes} {
  set sorted [lsort -index 0 -real $list]
  set result {}
  set target 0
  set taken  0
  foreach size $sizes {
    incr target $size
    set strip {}
    while {$taken < $target && [llength $sorted]} {
      set unit [lindex $sorted 0]
      set count [llength [lindex $unit 2]]
      if {[llength $strip] && $taken + $count - $target >= $target - $taken} {
        break
      }
      set sorted [lrange $sorted 1 end]
      lappend strip $unit
      incr taken $count
    }
    lappend result $strip
  }
  if {[llength $sorted]} {
    lset result end [concat [lindex $result end] $sorted]
  }
  return $result
}

# Chain 0 holds the falling-edge flops, between rising-edge flops near its
# two pins. A lock-up latch stands ahead of the falling-edge group, so that
# each flop holds one bit of the shift, while the step back to a rising edge
# needs none. The chain then begins and ends on rising-edge flops like every
# other, and a stacked neighbor whose clock arrives late still reads its
# first bit correctly through the lock-up latch at the end of the chain.
set falling [dict get $units clk,fall]
set fill    [expr {[lindex $clk_sizes 0] - [flop_count $falling]}]
set head_x  [pin_x "scan_in\[0\]"]
lassign [nearest [dict get $units clk,rise] $head_x [$core yMin] [expr {($fill + 1) / 2}]] first rising
lassign [nearest $rising [pin_x "scan_out\[0\]"] [$core yMax] [expr {$fill - [flop_count $first]}]] last rising
set orders [list [concat [serpentine $first $head_x] [list middle] [serpentine $falling $head_x] [serpentine $last $head_x]]]

set chain 1
foreach strip [strips $rising [lrange $clk_sizes 1 end]] {
  lappend orders [serpentine $strip [pin_x "scan_in\[$chain\]"]]
  incr chain
}
foreach strip [strips [dict get $units pclk,rise] $pclk_sizes] {
  lappend orders [serpentine $strip [pin_x "scan_in\[$chain\]"]]
  incr chain
}

# ----------------------------------------------------------------------------
# Lock-up latches
# ----------------------------------------------------------------------------

# A latch that is transparent while its clock is low (GATE_N on the clock),
# with its reset tied off, holds the chain's last bit for half a cycle.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]

proc lockup_latch {name port x y} {
  global block latch_master tie_master
  set latch [odb::dbInst_create $block $latch_master $name]
  $latch setLocation [expr {round($x)}] [expr {round($y)}]
  $latch setPlacementStatus PLACED
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  $tie setLocation [expr {round($x)}] [expr {round($y)}]
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block ${name}_reset_n]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm GATE_N] connect [[$block findBTerm $port] getNet]
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  return $latch
}

proc q_net {inst} {
  global block
  set pin [$inst findITerm Q]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create $block "[$inst getName]_q"]
  }
  $pin getNet
}

# Drops the cells of a constant that no longer drives anything.
proc prune {net} {
  while {[$net getBTerms] eq ""} {
    set driver ""
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq ""} {
      return
    }
    set input [$driver findITerm A]
    set next  [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$next eq "NULL"} {
      return
    }
    set net $next
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set chain_file [open $::env(SCAN_CHAINS) w]
set latches {}
set buffer_master sg13g2_buf_2
set chain 0
foreach order $orders {
  set scan_in  "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set port     [expr {$chain < 16 ? "clk" : "pclk"}]
  set top      [expr {[$core yMax] - 5 * $dbu}]
  set previous [[$block findBTerm $scan_in] getNet]
  set line     [list $chain $scan_in $scan_out]
  set length   0

  foreach unit $order {
    if {$unit eq "middle"} {
      lassign [lindex $order [expr {[lsearch -exact $order middle] + 1}]] x y
      set middle [lockup_latch scan_lockup_middle_$chain $port $x $y]
      [$middle findITerm D] connect $previous
      set previous [[$middle findITerm Q] getNet]
      lappend latches [$middle getName]
      continue
    }
    foreach inst [lindex $unit 2] {
      # The synchronizer nets are held against repair and open here alone.
      set held [$previous isDoNotTouch]
      $previous setDoNotTouch 0
      [$inst findITerm SCD] connect $previous
      $previous setDoNotTouch $held
      set previous [q_net $inst]
      lappend line [string map {\\ {}} [$inst getName]] [lindex [dict get $flops $inst] 1]
      incr length
    }
  }

  # The tail latch stands beside the scan_out pin and takes over the port
  # buffer from the constant that the netlist drove it with.
  set latch [lockup_latch scan_lockup_$chain $port [pin_x $scan_out] $top]
  [$latch findITerm D] connect $previous
  lappend latches [$latch getName]
  set port_net [[$block findBTerm $scan_out] getNet]
  set driver ""
  foreach pin [$port_net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    error "SCAN $scan_out has no port buffer"
  }
  set input [[$driver getInst] findITerm A]
  set constant [$input getNet]
  $input disconnect
  $input connect [[$latch findITerm Q] getNet]
  prune $constant

  puts $chain_file [join $line " "]
  puts [format "SCAN chain %2d  %-5s %4d flops  %s to %s" $chain $port $length $scan_in $scan_out]
  incr chain
}
close $chain_file

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that switches gets its own buffer, and the scan inputs had no
# loads when the ports were buffered. Setup repair would take these buffers
# out again, since a scan input's share of the period is short, so they are
# kept as they are.
for {set chain 0} {$chain < 18} {incr chain} {
  insert_buffer -net [get_nets -of_objects [get_ports "scan_in\[$chain\]"]] -buffer_cell $buffer_master \
    -location [list [expr {[pin_x "scan_in\[$chain\]"] / $dbu}] [expr {[$core yMin] / $dbu + 5}]] \
    -buffer_name scan_in_buffer_$chain -net_name scan_in_net_$chain
  foreach pin [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] {
    [$pin getInst] setDoNotTouch 1
  }
}
puts "SCAN lock-up latches [llength $latches]: [join $latches { }]"

# ----------------------------------------------------------------------------
# Placement again
# ----------------------------------------------------------------------------

read_constraints
set_corner_wire_rc
set_dont_use $::env(DONT_USE)

set start [clock seconds]
global_placement -incremental -timing_driven -density 0.70
puts "STITCH global placement [expr {[clock seconds] - $start}] s"

# A synchronizer's first stage moves beside its second, so that the net
# between them stays short. The first stage's input from the other clock
# may be long, since its maximum delay bounds it.
dict for {first second} $partner {
  $first setLocation {*}[$second getLocation]
}

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

detailed_placement
optimize_mirroring
check_placement -verbose
puts "STITCH total [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def

estimate_parasitics -placement
source flow/report_timing.tcl
