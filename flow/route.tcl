# ============================================================================
# route.tcl  Detailed routing on the global routes
# ============================================================================

source flow/setup.tcl
source flow/constraints.tcl
source flow/modes.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints
set_corner_wire_rc
set_dont_use $::env(DONT_USE)

set start [clock seconds]

# Settings of the layout tool for the repairs below
source $::env(REPAIR_SETTINGS)

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The guides of the global routes are kept in the database. TopMetal2 gets
# no wire, since it belongs to the chip.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
detailed_route -top_routing_layer TopMetal1 -output_drc $::env(REPORTS)/5_2_route_drc.rpt -verbose 1
puts "ROUTE detailed route [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Repair on the extracted routes
# ----------------------------------------------------------------------------

# Each net's pins and the places, orientations and masters of their cells,
# to find the nets that a repair touched.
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

# Long nets that the routes took round the SRAMs, and coupling, are only
# seen once the wires are extracted, as sign-off extracts them, one SPEF
# file a corner read with the coupling bound, and each mode timed with its
# own constraints. A round repairs them, routes
# the nets that it touched afresh and extracts again. A round's new routes
# can be long in turn, so the rounds go on until both margins hold, four
# have run, or two in a row have not bettered the best.
set setup_margin 0.05
set hold_margin  0.05
read_mode_scenes $::env(STAGE_OUT) $coupling_bound
set best [worst_slack -max]
puts [format "ROUTE routed: setup %.3f ns, hold %.3f ns" $best [worst_slack -min]]
set idle 0
for {set round 1} {$round <= 4 && ($best < $setup_margin || [worst_slack -min] < $hold_margin) && $idle < 2} {incr round} {
  set before [net_signatures]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement

  set block [ord::get_db_block]
  set touched 0
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  global_route -end_incremental
  detailed_route -top_routing_layer TopMetal1 -output_drc $::env(REPORTS)/5_2_route_drc.rpt -verbose 1
  read_mode_scenes $::env(STAGE_OUT) $coupling_bound
  set slack [worst_slack -max]
  puts [format "ROUTE repair round %d: %d nets routed again, setup %.3f ns, hold %.3f ns, %d s" $round $touched \
    $slack [worst_slack -min] [expr {[clock seconds] - $start}]]
  if {$slack - $best < 0.01} {
    incr idle
  } else {
    set idle 0
  }
  set best [expr {max($best, $slack)}]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_antennas -report_file $::env(REPORTS)/5_2_route_antennas.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
