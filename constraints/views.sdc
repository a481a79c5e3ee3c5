# ============================================================================
# views.sdc  Functional mode for the macro's timing views
# ============================================================================

source constraints/func.sdc

# ----------------------------------------------------------------------------
# Interfaces without port drivers
# ----------------------------------------------------------------------------

# The port drivers are left out, because a timing model counts a clock
# port's driver into every arc and the chip times its own drivers. The rest
# of the interface file is read unchanged.
set interfaces_file [open constraints/interfaces.sdc]
set interfaces_text [read $interfaces_file]
close $interfaces_file
eval [regsub -all -line {^\s*set_driving_cell\s.*$} $interfaces_text {}]

# ----------------------------------------------------------------------------
# Exceptions and scan ports
# ----------------------------------------------------------------------------

source constraints/paths.sdc
source constraints/scan.sdc
