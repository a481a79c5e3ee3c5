# ============================================================================
# synth.tcl  Synthesis of the read channel with gatesyn
# ============================================================================

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first, since the first library sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# The LEF views give the wires, so no wire-load model is taken.
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names, polarity and count, so that the netlist pairs
# register by register with the RTL in equivalence and sign-off checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $setting
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_RTL)

foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc
}

# ----------------------------------------------------------------------------
# Synthesis and reports
# ----------------------------------------------------------------------------

synthesize

set reports $::env(SYNTH_REPORTS)
report_results                  > $reports/synth_results.rpt
report_cell_usage               > $reports/synth_cells.rpt
report_cell_usage -flat         > $reports/synth_cells_flat.rpt
report_checks -path_count 20    > $reports/synth_paths.rpt

write_netlist $::env(SYNTH_NETLIST)
