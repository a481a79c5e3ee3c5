# ============================================================================
# setup.tcl  Libraries, layers and wire models for every stage
# ============================================================================

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Stages up to placement time the slow corner alone. The clock tree and the
# stages after it repair and report the fast corner too, since hold is
# closed there as well.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
define_corners {*}$corners
foreach corner $corners {
  set suffix [string toupper $corner]
  read_liberty -corner $corner $::env(CELL_LIB_$suffix)
  read_liberty -corner $corner $::env(SRAM_LIB_$suffix)
}

# ----------------------------------------------------------------------------
# Routing layers and wire models
# ----------------------------------------------------------------------------

# Signals run on Metal2 to TopMetal1, where they share TopMetal1 with the
# supply straps. The SRAMs block Metal1 to Metal4, so TopMetal1 is the only
# upright layer across them. TopMetal2 belongs to the chip. The platform's
# wire model reads these.
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) TopMetal1

source flow/parasitics.tcl
