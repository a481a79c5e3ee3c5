# ============================================================================
# views_abstract.tcl  LEF abstract of the macro
# ============================================================================

set_thread_count $::env(THREADS)

read_db $::env(STAGE_IN)

# Every layer that the macro uses is blocked over the whole outline, so the
# chip routes across it on TopMetal2 alone and joins the supply straps from
# there.
write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT)
