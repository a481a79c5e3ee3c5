# ============================================================================
# views_extract.tcl  Parasitics of the final layout at each corner
# ============================================================================

set_thread_count $::env(THREADS)
source flow/parasitics.tcl

read_db $::env(STAGE_IN)

# The cuts take the technology LEF's resistances, as sign-off does, whatever
# the platform's wire estimates left in the database.
set tech [ord::get_db_tech]
dict for {layer ohms} $cut_resistances {
  [$tech findLayer $layer] setResistance $ohms
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUT)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The rules are nominal and give the typical corner. The slow and fast files
# carry sign-off's capacitance scale in their capacitance unit.
foreach corner $::env(VIEW_CORNERS) {
  set scale 1.0
  set side [lindex [split $corner _] 0]
  if {[dict exists $capacitance_scales $side]} {
    set scale [dict get $capacitance_scales $side]
  }
  scale_spef $::env(STAGE_OUT) $::env(VIEWS_SPEF_STEM)_$corner.spef $scale
  puts "SPEF $corner capacitance x$scale"
}
