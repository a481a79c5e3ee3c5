# ============================================================================
# check_layout.tcl  Landing gate on the routed database
# ============================================================================

source flow/setup.tcl

read_db $::env(STAGE_IN)

set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The mode's SDC must constrain every endpoint. The resets are left out of
# the input-delay check, because they are bounded by set_max_delay alone.
set mode $::env(MODE)
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
set report $::env(STAGE_OUT)_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks > $report
set stream [open $report]
set warnings [regexp -all -line {^Warning} [read $stream]]
close $stream
if {$warnings > 0} {
  lappend failures "$mode constraints: $warnings warnings in $report"
}

# ----------------------------------------------------------------------------
# Placement and supplies
# ----------------------------------------------------------------------------

if {[catch {check_placement} message]} {
  lappend failures "placement: $message"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  lappend failures "routing: $unrouted unrouted nets"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "LAYOUT FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "LAYOUT PASS $mode constraints, placement, supplies and routing"
