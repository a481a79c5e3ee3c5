# ============================================================================
# place.tcl  Global placement, repair and detailed placement
# ============================================================================

source flow/setup.tcl

read_db $::env(STAGE_IN)
foreach sdc $::env(FUNC_SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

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

# The scan enable and test mode are held by case analysis, yet they reach
# every scan flop and clock gate, so their nets are buffered as well.
repair_design -case_ports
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
