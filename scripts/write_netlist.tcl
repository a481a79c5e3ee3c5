# ============================================================================
# write_netlist.tcl  Verilog netlist of a layout database
# ============================================================================

read_db $::env(STAGE_IN)
write_verilog $::env(STAGE_OUT)
