# ============================================================================
# eco.tcl  Timing repair of the routed layout on sign-off's wires
# ============================================================================

source flow/setup.tcl
source flow/constraints.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints
set_corner_wire_rc
set_dont_use $::env(DONT_USE)

set start   [clock seconds]
set stage   $::env(STAGE_OUT)
set reports $::env(REPORTS)
set name    [file tail $stage]
set block   [ord::get_db_block]

# ----------------------------------------------------------------------------
# Slack on sign-off's wires
# ----------------------------------------------------------------------------

proc slack_line {label} {
  set fields {}
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    lappend fields [format "%s setup %7.3f hold %7.3f" $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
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

read_routed_parasitics $stage
read_constraints_on_routes $stage
set summary [list [slack_line start]]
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
# and extracted wires. A round repairs, routes the nets that it touched
# afresh and extracts again, until both margins hold or three rounds have
# run. Limits and hold are repaired only where they are broken, because the
# repairs otherwise buffer nets against crosstalk and pad hundreds of ends
# that already meet hold, neither of which sign-off asks for.
set setup_margin 0.2
set hold_margin  0.1
set rerouted     {}

remove_fillers
for {set round 1} {$round <= 3} {incr round} {
  if {[worst_slack -max] >= $setup_margin && [worst_slack -min] >= $hold_margin} {
    break
  }
  set before [net_signatures]

  global_route -start_incremental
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

  read_routed_parasitics $stage
  read_constraints_on_routes $stage
  lappend summary [slack_line "round $round"]
  puts "ECO round $round: [dict size $rerouted] nets routed again so far, [expr {[clock seconds] - $start}] s"
}

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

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
