# ============================================================================
# harness_tamper.tcl  Planted faults in a routed harness
# ============================================================================

read_db $::env(HARNESS_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Open
# ----------------------------------------------------------------------------

set victim ""
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 1 && [$net getWire] ne "NULL"} {
    set victim $net
    break
  }
}
if {$victim eq ""} {
  error "no routed port net to open"
}
odb::dbWire_destroy [$victim getWire]
puts "PLANTED open [$victim getName]"

# ----------------------------------------------------------------------------
# Lost port
# ----------------------------------------------------------------------------

set orphan ""
foreach net [$block getNets] {
  if {$net ne $victim && [llength [$net getBTerms]] == 1} {
    set orphan $net
    break
  }
}
if {$orphan eq ""} {
  error "no second port net"
}
odb::dbBTerm_destroy [lindex [$orphan getBTerms] 0]
puts "PLANTED portless [[lindex [$orphan getITerms] 0] getName]"

# ----------------------------------------------------------------------------
# Bare strap
# ----------------------------------------------------------------------------

# The first full-height VDD strap of the lower instance loses every via
# that lands on it.
set lower  [$block findInst lower]
set master [$lower getMaster]
set strap  ""
foreach mpin [[$master findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {$strap eq "" && [[$box getTechLayer] getName] eq "TopMetal1" && [$box dy] >= [$master getHeight]} {
      set strap [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      [$lower getTransform] apply $strap
    }
  }
}
if {$strap eq ""} {
  error "the lower instance has no VDD strap"
}
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia]} continue
    lassign [$sbox getViaXY] x y
    if {$x > [$strap xMin] && $x < [$strap xMax] && $y > [$strap yMin] && $y < [$strap yMax]} {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
puts "PLANTED strap lower/VDD at x [expr {[$strap xMin] / double($dbu)}], $removed vias removed"

write_db $::env(HARNESS_TAMPERED)

# ----------------------------------------------------------------------------
# Violation
# ----------------------------------------------------------------------------

set file [open $::env(HARNESS_DRC)]
set report [read $file]
close $file
set file [open $::env(HARNESS_TAMPERED_DRC) w]
puts -nonewline $file $report
puts $file "violation type: Short"
puts $file "\tsrcs: net:[$victim getName] net:VDD"
puts $file "\tbbox = ( 0, 0 ) - ( 1, 1 ) on Layer Metal3"
close $file
puts "PLANTED violation in $::env(HARNESS_TAMPERED_DRC)"
