# ============================================================================
# decap_after_route.tcl  Decap cells in the free rows of a routed layout
# ============================================================================

read_db $::env(DECAP_DB)

set stage  $::env(DECAP_OUT)
set report [open $stage.rpt w]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The widest cells go into each gap first, so decap cells take the gaps and
# the narrow filler cells the rest, as a final stage would place them. The
# router never saw these cells.
remove_fillers
filler_placement $::env(DECAP_CELLS)
global_connect
check_placement -verbose

# The planted fault moves every decap cell east onto its neighbour, after
# the placement check, which would refuse the overlap.
set shift [expr {[info exists ::env(DECAP_SHIFT_UM)] ? $::env(DECAP_SHIFT_UM) : 0}]
if {$shift != 0} {
  set step [expr {round($shift * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $step}] $y
    }
  }
  puts $report "DECAP cells moved east by $shift um"
}

# ----------------------------------------------------------------------------
# Cells placed
# ----------------------------------------------------------------------------

set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    dict incr counts [$master getName]
  }
}
foreach master [lsort [dict keys $counts]] {
  puts $report [format "DECAP cells %-16s %7d" $master [dict get $counts $master]]
}

# ----------------------------------------------------------------------------
# Router's own check
# ----------------------------------------------------------------------------

# The whole layout, or the window DECAP_BOX (x1 y1 x2 y2 in um)
set box {}
if {[info exists ::env(DECAP_BOX)] && $::env(DECAP_BOX) ne ""} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [list -box [lmap value $::env(DECAP_BOX) { expr {round($value * $dbu)} }]]
}
drt::check_drc -output_file $stage.drc.rpt -marker_name DECAP {*}$box
set category [[ord::get_db_block] findMarkerCategory DECAP]
puts $report "DECAP router check violations [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]"

close $report
write_def $stage.def
