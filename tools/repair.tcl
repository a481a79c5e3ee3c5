# ============================================================================
# repair.tcl  Repair settings of the layout tool
# ============================================================================

# Setup repair weighs the area that it adds against the period that it
# gains, and stops early where the area costs more than the default ratio
# allows. The stages that repair against the coupling bound need every
# picosecond, and the cells that they add are few.
set_opt_config -area_per_period 20
