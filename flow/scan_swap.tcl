# ============================================================================
# scan_swap.tcl  Every flop replaced by its scan twin
# ============================================================================

source flow/setup.tcl

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

# The twin has the scan data and enable pins beside the flop's own, so
# swapMaster refuses it. Each flop is made again under its own name, with
# its connections, and its scan enable joins the scan_en port. The scan data
# pins stay open until the chains are stitched after placement.
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $twins $master]} {
    lappend flops $inst
  } elseif {[string match sg13g2_*df* $master]} {
    error "SCAN no scan twin for $master ([$inst getName])"
  }
}

foreach inst $flops {
  set name  [$inst getName]
  set twin  [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
  set links {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend links [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $links {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
}

set left 0
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  error "SCAN $left flops kept their plain master"
}
puts "SCAN [llength $flops] flops replaced by their scan twins"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
