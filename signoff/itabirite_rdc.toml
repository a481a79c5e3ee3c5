# ------------------------------------------------------------------------------
# itabirite_rdc.toml  Sign-off configuration of the read channel macro
# ------------------------------------------------------------------------------

include = "signoff/itabirite_rdc.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

# Activity for power comes from the sustained stretch of the workload run,
# between the first and the last dm_valid.
[power]
workload = "test=workload"
from_ns  = "sustained_start_ns"
to_ns    = "sustained_end_ns"
