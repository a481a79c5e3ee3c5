# ============================================================================
# views_sdc.tcl  Functional constraints of the macro as handed over
# ============================================================================

set_thread_count $::env(THREADS)
source flow/views_banner.tcl
source flow/clock_arrival.tcl

# The sign-off corners, so that each port budget counts from the register
# nearest the mean clock arrival at both
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(VIEWS_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(STAGE_IN)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VIEWS_SPEF_[string toupper $corner])
}

# ----------------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
foreach sdc $::env(VIEWS_FUNC_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The mean register arrival is stated as the Liberty views give it, so that
# the two views carry one figure.
set figures {}
foreach library $::env(VIEWS_LIBERTY) {
  set corner [lindex [split [file rootname [file tail $library]] _] end-2]
  dict for {clock ns} [liberty_arrivals $library] {
    dict lappend figures $clock "$ns ns ($corner)"
  }
}
set arrivals [lmap {clock values} $figures {format "%s %s" $clock [join $values {, }]}]
puts "LATENCY [join $arrivals {; }]"

# The written file holds every constraint resolved to ports and pins, with
# no script of its own to source.
write_sdc -digits 4 $::env(STAGE_OUT)

# The port drivers name their cell alone, as the source constraints do, so
# that the file reads at any corner.
set file [open $::env(STAGE_OUT)]
set text [read $file]
close $file
set file [open $::env(STAGE_OUT) w]
puts -nonewline $file [regsub -all -- {-library \S+ } $text {}]
close $file

replace_header $::env(STAGE_OUT) {^current_design } [view_banner $::env(STAGE_OUT) \
  "Functional constraints of the read channel macro" flow/views_sdc.tcl [list \
  "Functional mode, with scan_en and test_mode held at 0. Shift mode differs in its clocks (40 ns on clk and pclk), holds test_mode at 1 and times scan_en within 0 to 10 ns of the mean register arrival, with scan_en_out 0.6 to 3.0 ns behind it." \
  "Duty cycle: the transfers between the two edges of clk carry extra uncertainty for the duty-cycle window at the clk pin that the integration notes give, in place of the clock's own." \
  "Clock latency: every port budget counts from the mean register arrival, which the chip balances its clock tree against. The Liberty views define it and give it after an ideal edge at the clock pin: [join $arrivals {, and }]. The sg13g2_buf_4 driver that this file sets on the clock pins adds its own delay. Each -reference_pin names the register nearest that mean at both corners." \
  "Exceptions, whose reasons the block's path constraints give: SRAM read data is captured on the second clk edge after the read (multicycle 2, which two assertions of the delay line check in simulation), and the two resets and the crossings between clk and pclk are bounded to one clk period without clock latency and carry no hold check, because synchronizers or a held handshake take them." \
  "The sync bus budget leaves 2.2 ns of the period to each of two abutted instances, and holds only where both run on one sample clock. Instances on independent clocks make the abutment an asynchronous crossing, which the chip must handle as the integration notes describe."]]
