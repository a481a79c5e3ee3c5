# ============================================================================
# global_route.tcl  Global routes, timing on them and antenna repair
# ============================================================================

source flow/setup.tcl
source flow/constraints.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints
set_corner_wire_rc
set_dont_use $::env(DONT_USE)

set start [clock seconds]

# ----------------------------------------------------------------------------
# Capacity
# ----------------------------------------------------------------------------

# Metal2 keeps most of its tracks for pin access and Metal3 half of them,
# which leaves the detailed router room where the cells' pins crowd.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# ----------------------------------------------------------------------------
# Global routes
# ----------------------------------------------------------------------------

global_route -congestion_report_file $::env(REPORTS)/5_1_congestion.rpt
puts "ROUTE global route [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
puts [format "ROUTE global routes: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

# A repair reroutes the nets that it changed, and their new routes can run
# longer than it foresaw, so each further round works on the routes of the
# one before, until setup keeps its margin or a round gains under 10 ps. The
# margin of 0.2 ns covers nets that detailed routing takes round the SRAMs.
set setup_margin 0.2
set previous [worst_slack -max]
for {set round 1} {$round <= 4} {incr round} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin 0.1
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "ROUTE repair round %d: setup %.3f ns, hold %.3f ns, %d s" $round \
    [worst_slack -max] [worst_slack -min] [expr {[clock seconds] - $start}]]
  if {[worst_slack -max] >= $setup_margin || [worst_slack -max] - $previous < 0.01} {
    break
  }
  set previous [worst_slack -max]
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The diode is kept from synthesis and repair, and serves here alone.
unset_dont_use sg13g2_antennanp
repair_antennas sg13g2_antennanp -ratio_margin 20
global_connect
check_antennas -report_file $::env(REPORTS)/5_1_antennas.rpt
puts "ROUTE total [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def

estimate_parasitics -global_routing
source flow/report_timing.tcl
