# ============================================================================
# setup.tcl  Libraries, layers and wire models for every stage
# ============================================================================

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_liberty $::env(CELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)

# ----------------------------------------------------------------------------
# Routing layers and wire models
# ----------------------------------------------------------------------------

# TopMetal1 carries the supply straps and TopMetal2 belongs to the chip, so
# signals stay on Metal2 to Metal5. The platform's wire model reads these.
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
