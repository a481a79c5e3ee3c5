# ============================================================================
# final.tcl  Filler cells and the final database
# ============================================================================

source flow/setup.tcl

read_db $::env(STAGE_IN)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain filler cells only, since the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db      $::env(STAGE_OUT).odb
write_def     $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
