# ============================================================================
# parasitics.tcl  Routed wires extracted as sign-off reads them
# ============================================================================

# The platform's setRC.tcl lowers the cut resistances tenfold for its wire
# estimates, and that value is kept in the database. Extraction takes the
# technology LEF's values back, as sign-off does.
set cut_resistances {
  Cont     22.0
  Via1     20.0
  Via2     20.0
  Via3     20.0
  Via4     20.0
  TopVia1   4.0
  TopVia2   2.2
}

# The kit's extraction rules are nominal. Sign-off reads the slow corner at
# maximum and the fast corner at minimum wire capacitance, 1.12 and 0.88
# times nominal, by the capacitance unit of each corner's SPEF file.
set capacitance_scales {
  slow  1.12
  fast  0.88
}

# ----------------------------------------------------------------------------
# Wire estimates by corner
# ----------------------------------------------------------------------------

# The platform's wire values are nominal, with cut resistances a tenth of
# the LEF's. Each corner gets them with its capacitance scale, and every via
# with the LEF's resistance, so that estimates lean the way sign-off's
# extraction does.
proc set_corner_wire_rc {} {
  set corners [lmap scene [sta::scenes] { $scene name }]
  rename set_layer_rc nominal_layer_rc
  rename set_wire_rc  nominal_wire_rc
  proc set_layer_rc {args} {
    corner_rc nominal_layer_rc $args
  }
  proc set_wire_rc {args} {
    corner_rc nominal_wire_rc $args
  }
  set ::rc_corners $corners
  source $::env(PLATFORM_DIR)/setRC.tcl
  rename set_layer_rc {}
  rename set_wire_rc  {}
  rename nominal_layer_rc set_layer_rc
  rename nominal_wire_rc  set_wire_rc
}

proc corner_rc {command arguments} {
  set via ""
  if {[set at [lsearch -exact $arguments -via]] >= 0} {
    set via [lindex $arguments [expr {$at + 1}]]
  }
  foreach corner $::rc_corners {
    set scale 1.0
    if {[dict exists $::capacitance_scales $corner]} {
      set scale [dict get $::capacitance_scales $corner]
    }
    set values $arguments
    if {[set at [lsearch -exact $values -capacitance]] >= 0} {
      lset values [expr {$at + 1}] [expr {[lindex $values [expr {$at + 1}]] * $scale}]
    }
    if {$via ne "" && [dict exists $::cut_resistances $via] \
        && [set at [lsearch -exact $values -resistance]] >= 0} {
      lset values [expr {$at + 1}] [expr {[dict get $::cut_resistances $via] / 1000.0}]
    }
    $command {*}$values -corner $corner
  }
}

proc scale_spef {source target scale} {
  set in  [open $source]
  set out [open $target w]
  while {[gets $in line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      puts $out "*C_UNIT $scale PF"
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
}

# Writes NAME.spef at nominal values and NAME_CORNER.spef for each corner,
# and hands each corner its own.
proc read_routed_parasitics {name} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::cut_resistances {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $name.spef

  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    set scale 1.0
    if {[dict exists $::capacitance_scales $corner]} {
      set scale [dict get $::capacitance_scales $corner]
    }
    scale_spef $name.spef ${name}_$corner.spef $scale
    read_spef -corner $corner ${name}_$corner.spef
  }
}

# Port budgets count from the mean clock arrival that the constraints find
# when they are read, so after an extraction they are read again, and the
# SPEF files once more behind them, since a load set later is only timed
# right once the parasitics are read again. Sign-off reads them in this
# order.
proc read_constraints_on_routes {name} {
  read_constraints
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    read_spef -corner $corner ${name}_$corner.spef
  }
}
