# ============================================================================
# views.sdc  Functional clocks for the macro's timing views
# ============================================================================

source constraints/func.sdc

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Both are left free, so that the model carries the scan arcs and the
# scan_en and test_mode feed-throughs that stacked instances chain. Each arc
# is then the worse of the two modes, which only the reset ports feel, since
# test mode takes them straight to every flop.
unset_case_analysis [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Interfaces without port drivers
# ----------------------------------------------------------------------------

# The port drivers are left out, because a timing model counts a clock
# port's driver into every arc and the chip times its own drivers. The rest
# of the interface file is read unchanged.
# Its sync bus delays of the period less 2.2 ns hold only where the abutting
# instance runs on the same sample clock. Between instances on independent
# clocks the abutment is an asynchronous crossing that the models' sync_in
# and sync_out arcs, each on its own instance's clk, cannot time, and the
# servo must hold each bus word and each frame-sync level for at least 60 ns
# (2.4 periods of the slowest sample clock, 40 MHz).
set interfaces_file [open constraints/interfaces.sdc]
set interfaces_text [read $interfaces_file]
close $interfaces_file
eval [regsub -all -line {^\s*set_driving_cell\s.*$} $interfaces_text {}]

# ----------------------------------------------------------------------------
# Exceptions and scan ports
# ----------------------------------------------------------------------------

source constraints/paths.sdc
source constraints/scan.sdc
