# ============================================================================
# views_liberty.tcl  Timing model of the macro at one corner
# ============================================================================

set_thread_count $::env(THREADS)
source flow/views_banner.tcl
source flow/parasitics.tcl
source flow/clock_arrival.tcl
source flow/half_cycle.tcl

set corner $::env(VIEW_CORNER)

# One corner alone, since with several loaded every model takes the slow
# corner's clock-to-output.
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db   $::env(STAGE_IN)
read_spef $::env(VIEWS_SPEF)

# ----------------------------------------------------------------------------
# Functional clocks without port drivers
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/views.sdc
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Mean register arrival, which the port budgets count from
set arrivals {}
foreach clock {clk pclk} {
  lassign [mean_register_arrival $clock] mean count
  lappend arrivals [format "%s %.3f ns" $clock $mean]
  puts [format "LATENCY %s %s %.4f ns over %d registers" $corner $clock $mean $count]
}

# Least clk pulses that the half-cycle transfers leave positive slack, with
# the period's uncertainty and without the duty-cycle window, which is what
# they bound
dict for {key value} [half_cycle_slacks clk] {
  lassign $value slack check pin
  puts [format "HALF %s clk %s to %s %s: %+.4f ns %s at %s, %s phase" $corner {*}$key $slack $check $pin \
    [half_cycle_phase [lindex $key 0] [lindex $key 2]]]
}
set pulses [half_cycle_pulses clk]
foreach phase {high low} {
  if {![dict exists $pulses $phase]} {
    error "no half-cycle transfer of clk needs the $phase phase"
  }
  puts [format "PULSE %s clk %s %.4f ns" $corner $phase [dict get $pulses $phase]]
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(TOP) $::env(STAGE_OUT)

# The writer gives clk the pulse widths of its cells. Each entry of the
# group is raised to the half-cycle pulse of its phase, the high phase in
# rise_constraint and the low phase in fall_constraint.
proc raise_pulse_widths {path pin pulses} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set in_pin 0
  set in_group 0
  set phase ""
  set raised 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set in_pin [expr {$name eq $pin}]
    } elseif {$in_pin && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set in_group 0
    } elseif {$in_pin && [regexp {^\s*timing_type : min_pulse_width;} $line]} {
      set in_group 1
    } elseif {$in_group && [regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
      set phase [dict get {rise high fall low} $edge]
    } elseif {$in_group && $phase ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
      set need [dict get $pulses $phase]
      set values [lmap value [split $values ,] {format %.5f [expr {max($value, $need)}]}]
      set line "$head[join $values ,]$tail"
      set phase ""
      incr raised
    }
    lappend out $line
  }
  if {$raised != 2} {
    error "$path: $raised min_pulse_width tables of $pin raised, not 2"
  }
  set file [open $path w]
  puts -nonewline $file [join $out \n]
  close $file
}
raise_pulse_widths $::env(STAGE_OUT) clk $pulses

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The corner's workload power session gives the leakage and each clock's
# energy per rising edge.
set file [open $::env(VIEWS_POWER)]
set power_text [read $file]
close $file
if {![regexp -line {^LEAKAGE (\S+) uW$} $power_text -> leakage_uw]
    || ![regexp -line {^ENERGY clk (\S+) pJ pclk (\S+) pJ$} $power_text -> clk_energy pclk_energy]
    || ![regexp -line {^RATE clk (\S+) MHz pclk (\S+) MHz$} $power_text -> clk_mhz pclk_mhz]
    || ![regexp -line {^ACTIVITY .* annotated (\S+) of} $power_text -> annotated]} {
  error "$::env(VIEWS_POWER) lacks the leakage, energy, rate or activity line"
}

# The writer gives the cell its supply pins and the library its voltages,
# units of 1 pW for leakage and of 1 V and 1 pF, so 1 pJ, for energy. The
# energy of a clock cycle stands on the rising edge alone. A timer charges
# the mean of a pin's rise and fall energies at the pin's toggle rate, twice
# the clock's, which gives that energy once per cycle.
proc add_power {path leakage_pw energies} {
  set file [open $path]
  set text [read $file]
  close $file
  foreach pattern {{leakage_power_unit : 1pW;} {capacitive_load_unit (1,pF);} {voltage_unit : "1V";}
      {pg_type : primary_power;} {pg_type : primary_ground;}} {
    if {[string first $pattern $text] < 0} {
      error "$path: no '$pattern', so the power figures would be in other units"
    }
  }
  set in_cell 0
  set leakage_written 0
  set pins 0
  set clocks 0
  set out {}
  foreach line [split $text \n] {
    if {[regexp {^\s*cell\s*\(} $line]} {
      set in_cell 1
    }
    if {$in_cell && !$leakage_written && [regexp {^(\s*)area\s*:} $line -> indent]} {
      lappend out $line "${indent}leakage_power() \{" "$indent  related_pg_pin : \"VDD\";" \
        "$indent  value : [format %.1f $leakage_pw];" "$indent\}"
      set leakage_written 1
      continue
    }
    if {$in_cell && [regexp {^(\s*)pin\("([^"]+)"\)\s*\{} $line -> indent name]} {
      lappend out $line "$indent  related_power_pin : \"VDD\";" "$indent  related_ground_pin : \"VSS\";"
      incr pins
      if {[dict exists $energies $name]} {
        lappend out "$indent  internal_power() \{" "$indent    related_pg_pin : \"VDD\";" \
          "$indent    rise_power(scalar) \{" "$indent      values(\"[format %.6f [dict get $energies $name]]\");" \
          "$indent    \}" "$indent    fall_power(scalar) \{" "$indent      values(\"0.0\");" "$indent    \}" \
          "$indent  \}"
        incr clocks
      }
      continue
    }
    lappend out $line
  }
  if {!$leakage_written || $clocks != [dict size $energies]} {
    error "$path: leakage written $leakage_written, $clocks of [dict size $energies] clock pins given their energy"
  }
  set file [open $path w]
  puts -nonewline $file [join $out \n]
  close $file
  return $pins
}
set pins [add_power $::env(STAGE_OUT) [expr {$leakage_uw * 1e6}] [dict create clk $clk_energy pclk $pclk_energy]]
puts [format "POWER %s leakage %.3f uW, clk %.3f pJ, pclk %.3f pJ, %d pins on VDD and VSS" $corner $leakage_uw \
  $clk_energy $pclk_energy $pins]

set scale 1.0
set side [lindex [split $corner _] 0]
if {[dict exists $capacitance_scales $side]} {
  set scale [dict get $capacitance_scales $side]
}
set libraries [join [lmap library $::env(VIEWS_LIBS) {file tail $library}] { and }]

replace_header $::env(STAGE_OUT) {^library \(} [view_banner $::env(STAGE_OUT) \
  "Timing model of the read channel macro" flow/views_liberty.tcl [list \
  "Corner $corner, timed alone from $libraries of the platform, with routed wires extracted as sign-off extracts them, at $scale times nominal capacitance and with the technology LEF's via resistances." \
  "Clock latency: the chip balances its clock tree against the mean register arrival, from which the port budgets of the integration SDC count. It is the mean, over the flip-flops and latches of a clock with the SRAM clock pins left out, of the clock arrival midway between early and late after an ideal edge at the clock pin. At this corner the mean register arrival is [join $arrivals { and }]. The clock tree path arcs give the earliest and latest register or SRAM clock pin without derates." \
  [format "Pulse width: the min_pulse_width of clk is the least high and low phase at the pin that the half-cycle transfers inside the block leave positive slack, %.3f ns high and %.3f ns low at this corner, where the cells' own limits are lower. That of pclk is its cells' own." [dict get $pulses high] [dict get $pulses low]] \
  [format "Power: leakage and the energy per rising edge of clk and pclk from the power of the routed layout at this corner under a stretch of the sign-off workload, with activity on %.1f %% of the pins from a simulation of the routed netlist with this corner's delays, so that glitches are counted, as OpenSTA reads it, the engine of sign-off's power check, with the platform's libraries. The energy of a clock times its rate gives the dynamic power of the cells that it clocks or whose data it alone launches, the SRAMs on clk. The leakage is %.3f uW, and the energies are %.3f pJ for clk and %.3f pJ for pclk, taken at %.3f MHz and %.3f MHz. A chip whose activity differs scales the energies by its own toggle rate against the workload's." \
    [expr {100.0 * $annotated}] $leakage_uw $clk_energy $pclk_energy $clk_mhz $pclk_mhz] \
  "Constraints: the functional clocks with scan_en and test_mode left free, so that the model holds the scan arcs and the two feed-throughs as well. The port drivers are left out, because the chip times its own."] liberty]
