# ============================================================================
# modes.tcl  Both sign-off modes timed in one session
# ============================================================================

# The stages before the ECO time one mode, the union of both, with scan_en
# and test_mode free. That times scan_en at the functional period into the
# falling-edge registers, a path that neither sign-off mode has, and in
# release 1.3 it stayed the worst path at -0.079 ns, so that the ECO's
# repair stopped on it. The routing and ECO stages therefore time each mode
# with its own constraints, in one scene a mode and corner, as sign-off and
# the coupling gate do, with the wires read at the given coupling factor a
# corner.
proc read_mode_scenes {name factors {extract 1}} {
  set mode_sdc [dict create func $::env(MODE_SDC_FUNC) shift $::env(MODE_SDC_SHIFT)]
  set corners  [lsort -unique [lmap scene [sta::scenes] { lindex [split [$scene name] _] end }]]
  if {$extract} {
    write_def $name.def
    set lefs [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)]
    exec env THREADS=$::env(THREADS) PLATFORM_DIR=$::env(PLATFORM_DIR) EXTRACT_LEFS=$lefs \
      EXTRACT_DEF=$name.def EXTRACT_CORNERS=$corners EXTRACT_STEM=$name STAGE_OUT=$name.spef \
      {*}$::env(EXTRACT_RUN) flow/extract.tcl > ${name}_extract.log 2>@1
  }

  # The session's corners become the functional mode's scenes, since the
  # first mode named takes the place of the default one, and shift gets a
  # scene of its own at each corner.
  if {![info exists ::mode_scenes]} {
    set ::mode_scenes {}
    set_mode func
    foreach corner $corners {
      dict set ::mode_scenes $corner func_$corner
    }
    set_mode shift
    foreach corner $corners {
      set suffix [string toupper $corner]
      define_scene shift_$corner -mode shift -liberty [list $::env(CELL_LIB_$suffix) $::env(SRAM_LIB_$suffix)]
      dict set ::mode_scenes shift_$corner shift_$corner
      foreach table {capacitance_scales estimate_coupling} {
        if {[dict exists [set ::$table] $corner]} {
          dict set ::$table shift_$corner [dict get [set ::$table] $corner]
        }
      }
    }
    set_corner_wire_rc
  }

  # Wires, constraints with the port budgets counted from the routed tree,
  # and the wires again, since a load that the constraints set is only timed
  # right once the wires are read behind it
  read_scene_wires $name $factors
  dict for {mode files} $mode_sdc {
    foreach sdc $files {
      read_sdc -mode $mode $sdc
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  read_scene_wires $name $factors
}

proc read_scene_wires {name factors} {
  foreach scene [dict keys $::mode_scenes] {
    set corner [lindex [split $scene _] end]
    read_spef -corner $scene -coupling_reduction_factor [dict get $factors $corner] ${name}_$corner.spef
  }
}
