# ============================================================================
# views_extract.tcl  Typical parasitics of the final layout
# ============================================================================

set_thread_count $::env(THREADS)

read_db $::env(STAGE_IN)

# The platform's rules are nominal, so they give the typical corner. Vias
# keep the technology LEF's resistance, as sign-off takes it, and the slow
# and fast files are this one with the capacitance unit scaled.
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(STAGE_OUT)
