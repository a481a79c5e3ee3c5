# ============================================================================
# eco.tcl  Timing repair of the routed layout on sign-off's wires
# ============================================================================

source flow/setup.tcl
source flow/constraints.tcl
source flow/modes.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
set_dont_use $::env(DONT_USE)

set start   [clock seconds]

# Settings of the layout tool for the repairs below
source $::env(REPAIR_SETTINGS)
set stage   $::env(STAGE_OUT)
set reports $::env(REPORTS)
set name    [file tail $stage]
set block   [ord::get_db_block]

# ----------------------------------------------------------------------------
# Slack on sign-off's wires
# ----------------------------------------------------------------------------

proc slack_line {label} {
  set fields {}
  dict for {scene scene_name} $::mode_scenes {
    lappend fields [format "%s setup %7.3f hold %7.3f" $scene_name \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  set worst [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {[llength $worst]} {
    lappend fields "worst setup at [get_full_name [get_property [lindex $worst 0] endpoint]]"
  }
  set line "ECO $label: [join $fields {, }]"
  puts $line
  return $line
}

# Functional cells by name with their masters, to count what the repair
# changed
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      dict set masters [$inst getName] [$master getName]
    }
  }
  return $masters
}

# Each net's pins with the place, orientation and master of their cells
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      lappend pins "[$inst getName]/[[$pin getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Buffers in series on the paths under the margin, each driving the next
# alone, from the data side of the launching register on
proc buffer_chains {margin} {
  set block   [ord::get_db_block]
  set chained {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
    set start   [get_property $path startpoint]
    set started 0
    set run     {}
    foreach point [concat [get_property $path points] {{}}] {
      set pin [expr {$point eq "" ? "" : [get_property $point pin]}]
      if {$pin ne "" && !$started} {
        set started [expr {$pin eq $start}]
        continue
      }
      if {$pin ne "" && (![$pin is_driver] || [$pin is_top_level_port])} {
        continue
      }
      set chain_link 0
      if {$pin ne ""} {
        set cell [get_cells -of_objects $pin]
        if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
          set inst [$block findInst [get_full_name $cell]]
          if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
            set net [[$inst findITerm X] getNet]
            set chain_link [expr {$net ne "NULL" && ![$net isDoNotTouch]
              && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 2}]
          }
        }
      }
      if {$chain_link} {
        lappend run [get_full_name $cell]
      } else {
        if {[llength $run] >= 3} {
          foreach name $run {
            dict set chained $name 1
          }
        }
        set run {}
      }
    }
  }
  return [dict keys $chained]
}

# Weak drivers of long nets on the paths under the margin. Coupling counted
# twice slows a weak driver on a long wire most, so a buffer or inverter of
# strength 1 or 2 on a net of 100 um or more takes strength 4, and a
# register that drives such a net gets a buffer beside it.
proc weak_drivers {margin} {
  set block [ord::get_db_block]
  set long  [expr {100 * [$block getDbUnitsPerMicron]}]
  set found {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![$pin is_driver] || [$pin is_top_level_port]} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $found [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      if {$net eq "NULL" || [$net isDoNotTouch] || [$net getWire] eq "NULL" || [[$net getWire] getLength] < $long} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(sg13g2_(buf|inv))_[12]$} $master -> base]} {
        dict set found [$inst getName] [list resize ${base}_4]
      } elseif {[regexp {^sg13g2_s?dfrbpq_1$} $master]} {
        dict set found [$inst getName] [list buffer [$net getName]]
      }
    }
  }
  return $found
}

# The falling-edge registers of the delay lines recover from the clk reset
# in half a period, and every other register in a whole one. Repair grows
# the reset net into a tree of small buffers, through which the path to
# such a register took up to 1.8 ns (run 17). Their reset pins therefore
# get a branch of their own from the top of the tree: a buffer beside the
# test bypass that drives a buffer at the centre of each delay line's
# registers, which repair leaves as built. The tree's buffers left without a load are
# removed.
proc half_period_reset_branch {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set falling {}
  foreach cell [all_registers -fall_clock clk] {
    dict set falling [get_full_name $cell] 1
  }
  set stage [$block findInst [get_full_name [get_cells u_clk_reset.stage2*]]]

  # Half-period reset pins below the synchronizer, through its test bypass
  # and the buffers of the tree
  set root    ""
  set pins    {}
  set pending [list [[$stage findITerm Q] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst   [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*df* $master]} {
        if {[[$load getMTerm] getName] eq "RESET_B" && [dict exists $falling [$inst getName]]} {
          lappend pins $load
        }
      } elseif {[string match sg13g2_mux2_* $master]} {
        set root [[$inst findITerm X] getNet]
        lappend pending $root
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  if {$root eq ""} {
    error "ECO no test bypass behind u_clk_reset.stage2"
  }
  if {![llength $pins]} {
    error "ECO no half-period reset pin below u_clk_reset.stage2"
  }

  set old_nets {}
  foreach pin $pins {
    dict set old_nets [[$pin getNet] getName] [$pin getNet]
    $pin disconnect
  }
  set driver ""
  foreach pin [$root getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  lassign [$driver getLocation] root_x root_y

  # One buffer for each delay line's registers, within the library's
  # fanout limit of 8, behind one beside the bypass
  set groups {}
  foreach pin $pins {
    dict lappend groups [lindex [split [[$pin getInst] getName] .] 0] $pin
  }
  set near [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] half_period_reset_0]
  $near setLocation $root_x $root_y
  $near setPlacementStatus PLACED
  set trunk [odb::dbNet_create $block half_period_reset_net_0]
  [$near findITerm A] connect $root
  [$near findITerm X] connect $trunk
  set branch_objects [list $near $trunk]
  set index 0
  dict for {unit group} $groups {
    if {[llength $group] > 8} {
      error "ECO [llength $group] half-period reset pins in $unit, over the fanout limit"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $group {
      lassign [[$pin getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    incr index
    set far [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] half_period_reset_$index]
    $far setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
    $far setPlacementStatus PLACED
    set branch [odb::dbNet_create $block half_period_reset_net_$index]
    [$far findITerm A] connect $trunk
    [$far findITerm X] connect $branch
    foreach pin $group {
      $pin connect $branch
    }
    lappend branch_objects $far $branch
  }

  # Repair would rebuild the branch from small buffers again.
  foreach object $branch_objects {
    $object setDoNotTouch 1
  }

  # Buffers that drove only those pins
  set removed 0
  set pending [dict values $old_nets]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set loads 0
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        incr loads
      } elseif {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$loads || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    lappend pending $input
  }
  return [list [llength $pins] $removed]
}

# Loads of an input port other than a buffer or delay cell. Repair after the
# port buffers were placed can move a load onto the port's own net.
proc unbuffered_port_loads {} {
  set loads {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach pin [$net getITerms] {
      set master [[[$pin getInst] getMaster] getName]
      if {[$pin isInputSignal] && ![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
        lappend loads [list [$port getName] [$pin getInst] [[$pin getMTerm] getName]]
      }
    }
  }
  return $loads
}

read_mode_scenes $stage $coupling_bound
set summary [list [slack_line "start, coupling bound"]]
set masters_before [cell_masters]

# ----------------------------------------------------------------------------
# Routing settings as in the routing stages
# ----------------------------------------------------------------------------

set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# The ECO keeps the margins of the routing stage, on the same Liberty files
# and on sign-off's extraction read with the coupling bound. A round
# repairs, routes the nets that it touched afresh and extracts again, until
# both margins hold or three rounds have run. Limits and hold are repaired
# only where they are broken, because the repairs otherwise buffer nets
# against crosstalk and pad hundreds of ends that already meet hold, neither
# of which sign-off asks for.
set setup_margin 0.05
set hold_margin  0.05
set rerouted     {}

remove_fillers
for {set round 1} {$round <= 3} {incr round} {
  if {[worst_slack -max] >= $setup_margin && [worst_slack -min] >= $hold_margin
      && [llength [unbuffered_port_loads]] == 0} {
    break
  }
  set before [net_signatures]

  global_route -start_incremental

  # Sign-off wants a buffer between every port and its logic, so a load that
  # repair moved onto a port's net gets a buffer of its own.
  foreach load [unbuffered_port_loads] {
    lassign $load port inst pin
    insert_buffer -net [get_nets -of_objects [get_ports $port]] \
      -load_pins [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] -filter "name == $pin"] \
      -buffer_cell sg13g2_buf_2 -buffer_name port_buffer -net_name port_buffer_net
    puts "ECO buffer between port $port and [$inst getName]/$pin"
    lappend summary "ECO buffer between port $port and [$inst getName]/$pin"
  }

  # Repair can leave a string of buffers on a path, each driving the next
  # alone, that costs more than the wire it drives. Three or more in series
  # on a path under the margin are removed in the first round, and the
  # round's repair buffers the wire again where it needs it.
  if {$round == 1} {
    set chain [buffer_chains $setup_margin]
    puts "ECO buffers in chains removed: [llength $chain]"
    lappend summary "ECO buffers in chains removed: [llength $chain]"
    if {[llength $chain] > 0} {
      remove_buffers {*}$chain
    }
  }

  if {$round == 1} {
    lassign [half_period_reset_branch] reset_pins reset_removed
    set line "ECO half-period reset branch: $reset_pins reset pins, $reset_removed tree buffers removed"
    puts $line
    lappend summary $line
  }

  if {$round == 1} {
    set weak [weak_drivers $setup_margin]
    set resized_weak 0
    set buffered_weak 0
    dict for {inst change} $weak {
      lassign $change kind value
      if {$kind eq "resize"} {
        replace_cell [get_cells [string map {[ \\[ ] \\]} $inst]] $value
        incr resized_weak
      } else {
        insert_buffer -net [get_nets [string map {[ \\[ ] \\]} $value]] -buffer_cell sg13g2_buf_8 \
          -buffer_name weak_driver -net_name weak_driver_net
        incr buffered_weak
      }
    }
    set line "ECO weak drivers of long nets: $resized_weak resized, $buffered_weak registers buffered"
    puts $line
    lappend summary $line
  }

  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  if {$limits > 0} {
    repair_design
  }
  repair_timing -setup -setup_margin $setup_margin
  if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement

  dict for {net pins} [net_signatures] {
    if {![dict exists $before $net] || [dict get $before $net] ne $pins} {
      set wire [[$block findNet $net] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set rerouted $net 1
    }
  }
  global_route -end_incremental
  detailed_route -top_routing_layer TopMetal1 -output_drc $reports/${name}_route_drc.rpt -verbose 1

  read_mode_scenes $stage $coupling_bound
  lappend summary [slack_line "round $round, coupling bound"]
  puts "ECO round $round: [dict size $rerouted] nets routed again so far, [expr {[clock seconds] - $start}] s"
}

# ----------------------------------------------------------------------------
# Spacing on the paths that miss the coupling bound
# ----------------------------------------------------------------------------

# Repair cannot better a path whose delay is mostly coupling counted twice,
# and on release 1.3 it took back every move on the canceller's adder
# trees. The signal nets of 20 um or more on each path under the bound get
# three times the spacing to their neighbours and are routed again, which
# takes most of their coupling away, for two rounds at most.
if {[$block findNonDefaultRule quiet] eq "NULL"} {
  create_ndr -name quiet -spacing *3
}

proc bound_nets {} {
  set block [ord::get_db_block]
  set long  [expr {20 * [$block getDbUnitsPerMicron]}]
  set found {}
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![$pin is_driver] || [$pin is_top_level_port]} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL"} {
        continue
      }
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net getWire] eq "NULL"
          || [[$net getWire] getLength] < $long || [$net getNonDefaultRule] ne "NULL"} {
        continue
      }
      dict set found [$net getName] $net
    }
  }
  return $found
}

for {set round 1} {$round <= 2} {incr round} {
  set spaced [bound_nets]
  set line "ECO bound spacing round $round: [dict size $spaced] nets"
  puts $line
  lappend summary $line
  if {[dict size $spaced] == 0} {
    break
  }
  global_route -start_incremental
  dict for {net_name net} $spaced {
    $net setNonDefaultRule [$block findNonDefaultRule quiet]
    odb::dbWire_destroy [$net getWire]
    dict set rerouted $net_name 1
  }
  global_route -end_incremental
  detailed_route -top_routing_layer TopMetal1 -output_drc $reports/${name}_bound_drc.rpt -verbose 1
  read_mode_scenes $stage $coupling_bound
  lappend summary [slack_line "bound spacing round $round, coupling bound"]
}

# ----------------------------------------------------------------------------
# Nets where a glitch is a failure
# ----------------------------------------------------------------------------

# A clock, reset or test control net whose coupling share is over the glitch
# limit of the specification gets three times the spacing to its
# neighbours, and is routed again, for two rounds at most. The screen is the
# one that make glitch-screen runs, on this stage's extraction.
source flow/glitch_nets.tcl
proc glitch_over {stage round} {
  set counts [find_glitch_victims $::env(GLITCH_RESET_SYNC) $::env(GLITCH_PORTS)]
  write_glitch_victims ${stage}_glitch_victims.txt $counts
  set failed [catch {exec python3 scripts/glitch_screen.py screen --victims ${stage}_glitch_victims.txt \
    --spef ${stage}_slow.spef --limit-pct $::env(GLITCH_LIMIT_PCT) --name "ECO round $round" \
    --report ${stage}_glitch.rpt} output]
  puts $output
  set over {}
  set file [open ${stage}_glitch.rpt]
  foreach line [split [read $file] \n] {
    if {[regexp {^GLITCH over (\S+) \(} $line -> name]} {
      lappend over $name
    }
  }
  close $file
  if {$failed != ([llength $over] > 0)} {
    error "ECO the glitch screen's verdict and its list of nets disagree: $output"
  }
  return $over
}

set quiet {}
for {set round 1} {$round <= 3} {incr round} {
  set over [glitch_over $stage $round]
  set line "ECO glitch screen round $round: [llength $over] nets over the limit"
  puts $line
  lappend summary $line
  if {[llength $over] == 0 || $round == 3} {
    break
  }

  global_route -start_incremental
  foreach net_name $over {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \[ ] \]} $net_name]]
    }
    if {$net eq "NULL"} {
      error "ECO no net $net_name in the database"
    }
    $net setNonDefaultRule [$block findNonDefaultRule quiet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set quiet $net_name 1
    dict set rerouted $net_name 1
  }
  global_route -end_incremental
  detailed_route -top_routing_layer TopMetal1 -output_drc $reports/${name}_quiet_drc.rpt -verbose 1
  read_mode_scenes $stage $coupling_bound
  lappend summary [slack_line "glitch round $round, coupling bound"]
}
set line "ECO nets with three times the spacing: [dict size $quiet]"
puts $line
lappend summary $line

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spare groups take free sites near each unit's registers before the decap
# cells fill the rest, and their tie nets are routed with the decap pass.
source flow/spare_cells.tcl
global_route -start_incremental
lassign [insert_spare_cells $block] spare_groups_placed spare_cells_placed
global_route -end_incremental
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron]}]
  }
}
set line [format "ECO spare cells %d in %d groups, %.0f um2" $spare_cells_placed $spare_groups_placed $spare_area]
puts $line
lappend summary $line

# ----------------------------------------------------------------------------
# Decap cells and fill
# ----------------------------------------------------------------------------

# Every gap of four sites or more takes a decap cell, and the narrower ones
# plain filler cells. The router then runs once more, so that it sees the
# decap cells' Metal1 and clears any wire or pin-access shape that now
# stands too close to them. Decap cells dropped into a routed layout
# without that pass broke rule M1.b.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -top_routing_layer TopMetal1 -output_drc $reports/${name}_decap_drc.rpt -verbose 1

set decap_count {}
set decap_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_decap_* [$master getName]]} {
    dict incr decap_count [$master getName]
    set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set line [format "ECO decap cells %s, %.0f um2" [join [lmap {cell count} $decap_count { format "%s %d" $cell $count }] {, }] $decap_area]
puts $line
lappend summary $line

# ----------------------------------------------------------------------------
# Glitch screen after the decap pass
# ----------------------------------------------------------------------------

# The decap pass routes the layout once more, and in run 18 it took a reset
# net and a scan_en net that had passed the screen to 30.7% and 30.2%. The
# screen therefore runs again on its wires, and a net over the limit gets
# three times the spacing and is routed again.
for {set round 1} {$round <= 2} {incr round} {
  read_mode_scenes $stage $coupling_bound
  set over [glitch_over $stage "after decap $round"]
  set line "ECO glitch screen after the decap cells, round $round: [llength $over] nets over the limit"
  puts $line
  lappend summary $line
  if {[llength $over] == 0} {
    break
  }

  global_route -start_incremental
  foreach net_name $over {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \[ ] \]} $net_name]]
    }
    if {$net eq "NULL"} {
      error "ECO no net $net_name in the database"
    }
    $net setNonDefaultRule [$block findNonDefaultRule quiet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set quiet $net_name 1
    dict set rerouted $net_name 1
  }
  global_route -end_incremental
  detailed_route -top_routing_layer TopMetal1 -output_drc $reports/${name}_decap_quiet_drc.rpt -verbose 1
}
set line "ECO nets with three times the spacing after the decap cells: [dict size $quiet]"
puts $line
lappend summary $line

# Final reading on the layout with decap cells, with the coupling bound and
# as sign-off reads it
read_mode_scenes $stage $coupling_bound
lappend summary [slack_line "final, coupling bound"]
read_mode_scenes $stage {slow 1.0 fast 1.0} 0
lappend summary [slack_line "final, coupling as sign-off reads it"]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

drt::check_drc -output_file $reports/${name}_drc.rpt
set violations [[$block findMarkerCategory DRC] getMarkerCount]
set antennas [check_antennas -report_file $reports/${name}_antennas.rpt]

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

set masters_after [cell_masters]
set added   {}
set removed {}
set resized {}
dict for {cell master} $masters_after {
  if {![dict exists $masters_before $cell]} {
    lappend added "$cell $master"
  } elseif {[dict get $masters_before $cell] ne $master} {
    lappend resized "$cell [dict get $masters_before $cell] -> $master"
  }
}
dict for {cell master} $masters_before {
  if {![dict exists $masters_after $cell]} {
    lappend removed "$cell $master"
  }
}

set record [open $reports/$name.rpt w]
puts $record [join $summary \n]
puts $record [format "ECO cells added %d, removed %d, resized %d, nets routed again %d" \
  [llength $added] [llength $removed] [llength $resized] [dict size $rerouted]]
puts $record "ECO router violations $violations, antenna violations $antennas"
foreach line $added {
  puts $record "added   $line"
}
foreach line $removed {
  puts $record "removed $line"
}
foreach line $resized {
  puts $record "resized $line"
}
close $record
puts "ECO total [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db      $stage.odb
write_def     $stage.def
write_verilog $stage.v
