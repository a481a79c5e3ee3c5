# ============================================================================
# place.tcl  Global placement, repair and detailed placement
# ============================================================================

source flow/setup.tcl
source flow/constraints.tcl
source flow/scan_enable.tcl

read_db $::env(STAGE_IN)
read_constraints
set_corner_wire_rc
set_dont_use $::env(DONT_USE)

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# The net from a synchronizer's first stage to its second takes no buffer,
# so that the first stage feeds the second alone.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {\.stage1\$} [$inst getName]]} {
    [[$inst findITerm Q] getNet] setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set start [clock seconds]
global_placement -timing_driven -density 0.70
puts "PLACE global placement [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# Sign-off wants a buffer at every port that switches.
buffer_ports

# The sync bus buffers drive the long wires between the north and south
# edges. Hold repair would otherwise turn them into delay cells that drive
# those wires with slow edges, which the capturing flop's setup then pays
# for, so they are sized up and kept, and hold delay goes on beside the
# registers instead.
foreach port [get_ports {sync_in* sync_out*}] {
  foreach pin [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getITerms] {
    set inst [$pin getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      replace_cell [get_cells [$inst getName]] sg13g2_buf_4
      $inst setDoNotTouch 1
    }
  }
}

# Test control trees
enable_tree scan_en   scan_en_out   8 4
enable_tree test_mode test_mode_out 8 4

repair_design -max_wire_length 250
repair_timing -setup -skip_pin_swap

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
puts "PLACE total [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def

estimate_parasitics -placement
source flow/report_timing.tcl
