# ============================================================================
# extract.tcl  Parasitics of a routed layout at each corner
# ============================================================================

set_thread_count $::env(THREADS)
source flow/parasitics.tcl

# The layout is read from its DEF with the platform's LEF views, and the
# extraction is OpenROAD's with the kit's rules, as sign-off extracts it.
# The router's own extraction reads the slow corner's mean clock arrival
# 49 ps later than sign-off does, which is more than the views and the clock
# check may differ from it.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
dict for {layer ohms} $cut_resistances {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUT)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The rules are nominal and give the typical corner. The slow and fast files
# carry sign-off's capacitance scale in their capacitance unit. The writer's
# date is blanked, so that a rebuilt file is the same file.
foreach corner $::env(EXTRACT_CORNERS) {
  set scale 1.0
  set side [lindex [split $corner _] 0]
  if {[dict exists $capacitance_scales $side]} {
    set scale [dict get $capacitance_scales $side]
  }
  set in  [open $::env(STAGE_OUT)]
  set out [open $::env(EXTRACT_STEM)_$corner.spef w]
  while {[gets $in line] >= 0} {
    if {[string match {\*DATE *} $line]} {
      set line {*DATE ""}
    } elseif {[string match {\*C_UNIT *} $line]} {
      puts $out "*C_UNIT $scale PF"
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  puts "SPEF $corner capacitance x$scale"
}
