# ============================================================================
# views_sdc.tcl  Functional constraints of the macro as handed over
# ============================================================================

set_thread_count $::env(THREADS)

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
