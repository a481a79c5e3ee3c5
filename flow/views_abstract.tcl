# ============================================================================
# views_abstract.tcl  LEF abstract of the macro
# ============================================================================

set_thread_count $::env(THREADS)
source flow/views_banner.tcl

read_db $::env(STAGE_IN)

# Every layer that the macro uses is blocked over the whole outline, so the
# chip routes across it on TopMetal2 alone and joins the supply straps from
# there.
write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT)

replace_header $::env(STAGE_OUT) {^VERSION } [view_banner $::env(STAGE_OUT) \
  "LEF abstract of the read channel macro" flow/views_abstract.tcl [list \
  "Signal pins sit on Metal3 on the west and east edges and on Metal4 on the north and south edges, as in the pin map. The TopMetal1 supply straps are the VDD and VSS pins. Every layer that the block uses is an obstruction over the whole outline, and TopMetal2 is left to the chip."]]
