# ============================================================================
# check_pin_match.tcl  North pins over their south partners, LEF and DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(CHECK_DEF)
read_lef $::env(CHECK_LEF)

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set die    [$block getDieArea]
set width  [$die dx]
set height [$die dy]
set macro  [$db findMaster $::env(TOP)]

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

# ----------------------------------------------------------------------------
# Pairs
# ----------------------------------------------------------------------------

# South pin first: the sync bus, the scan chains and both feed-throughs
set pairs {}
for {set bit 0} {$bit < 24} {incr bit} {
  lappend pairs "sync_in\[$bit\]" "sync_out\[$bit\]"
}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend pairs "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend pairs scan_en scan_en_out test_mode test_mode_out

# Shapes of each pin as layer x1 y1 x2 y2, in database units
set def_shapes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend def_shapes [$bterm getName] \
        [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set lef_shapes {}
foreach mterm [$macro getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend lef_shapes [$mterm getName] \
        [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Pairs that fail in one view: a pin missing or with more than one shape, a
# south pin off the south edge or a north pin off the north one, or the two
# apart in x or on different layers
proc unmatched {shapes} {
  global pairs height dbu
  set found {}
  foreach {south north} $pairs {
    if {![dict exists $shapes $south] || ![dict exists $shapes $north]} {
      lappend found "$south/$north missing"
      continue
    }
    if {[llength [dict get $shapes $south]] != 1 || [llength [dict get $shapes $north]] != 1} {
      lappend found "$south/$north not one shape each"
      continue
    }
    lassign [lindex [dict get $shapes $south] 0] south_layer south_x1 south_y1 south_x2
    lassign [lindex [dict get $shapes $north] 0] north_layer north_x1 - north_x2 north_y2
    if {$south_y1 > 0} {
      lappend found "$south off the south edge"
    }
    if {$north_y2 < $height} {
      lappend found "$north off the north edge"
    }
    if {$south_layer ne $north_layer || $south_x1 != $north_x1 || $south_x2 != $north_x2} {
      lappend found [format "%s at x %.3f on %s, %s at x %.3f on %s" \
        $north [expr {($north_x1 + $north_x2) / 2.0 / $dbu}] $north_layer \
        $south [expr {($south_x1 + $south_x2) / 2.0 / $dbu}] $south_layer]
    }
  }
  return $found
}

set count [expr {[llength $pairs] / 2}]
foreach {view shapes} [list def $def_shapes lef $lef_shapes] {
  set apart [unmatched $shapes]
  verdict ${view}_pairs [expr {[llength $apart] == 0}] \
    "$count pairs (24 sync, 18 scan, 2 feed-throughs) in the [string toupper $view]; [llength $apart] apart [lrange $apart 0 2]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "FAIL  $failures of $checks pin-match checks"
  exit 1
}
puts "PASS  $checks pin-match checks"
