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

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/7_eco.def"
gds   = "build/flow/7_eco.gds"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# make views builds them from the final database, and make views-commit copies
# the text views and the manifest of the large ones into views/.
[[rebuilt]]
committed = "views/itabirite_rdc.lef"
built     = "build/views/itabirite_rdc.lef"

[[rebuilt]]
committed = "views/itabirite_rdc_slow_1p08V_125C.lib"
built     = "build/views/itabirite_rdc_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/itabirite_rdc_typ_1p20V_25C.lib"
built     = "build/views/itabirite_rdc_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/itabirite_rdc_fast_1p32V_m40C.lib"
built     = "build/views/itabirite_rdc_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/itabirite_rdc.sdc"
built     = "build/views/itabirite_rdc.sdc"

[[rebuilt]]
committed = "views/itabirite_rdc_pins.csv"
built     = "build/views/itabirite_rdc_pins.csv"

# GDS, netlist and SPEF by size and SHA-256
[[rebuilt]]
committed = "views/itabirite_rdc_manifest.csv"
built     = "build/views/itabirite_rdc_manifest.csv"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The tail lock-up latches drive scan_out in functional mode too, so scan.sdc
# constrains the scan ports in both modes. duty_cycle.sdc times the clk
# duty-cycle window on the transfers between its edges.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/interfaces.sdc", "constraints/paths.sdc", "constraints/scan.sdc",
        "constraints/duty_cycle.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/interfaces.sdc", "constraints/paths.sdc", "constraints/scan.sdc",
        "constraints/scan_enable.sdc"]

# ------------------------------------------------------------------------------
# Port budgets the locked limits leave open
# ------------------------------------------------------------------------------

[[timing.port]]
name   = ["clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode"]
modes  = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en_out", "test_mode_out"]
modes     = ["func"]
input_ns  = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver    = "sg13g2_buf_4"
load_ff   = 10

# The scan enable budget of the specification: scan_en within 0 to 10 ns of
# the mean register arrival, and scan_en_out 0.6 to 3.0 ns after it. The
# output delays that carry it are bounded here to a tenth of a nanosecond.
[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = "scan_en_out"
modes     = ["shift"]
output_ns = [-0.5, 25.7]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout; the RTL holds scan_out at 0"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches at every chain end and ahead of chain 0's falling-edge flops"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "APB addresses are word-aligned and no register is wider than 16 bits"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The raw pins reach the reset-seen chains too. Each chain's output then passes
# sync_2ff of its own clock before any use, which is no clock crossing, so no
# entry names those synchronizers.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and released through reset_sync"

# Test mode takes both resets straight from their pins, so the tester owns them.
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers so the tester controls every flop"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.request", "u_cfg_cdc.acknowledge", "u_cfg_cdc.clk_ready", "u_cfg_cdc.run_toggle"]
reason = "four-phase handshake flags, the clk side's ready flag and the clock-running toggle, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.held_write", "u_cfg_cdc.held_address", "u_cfg_cdc.held_data"]
reason = "request words are held from the raised request until the acknowledge returns, and the clk side loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.read_data"]
reason = "read data is held from the acknowledge until the next request, and the pclk side loads it on the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Feeds stand only where the chip's TopMetal2 straps, assumed horizontal every
# 200 um from y = 100 um, cross the block's TopMetal1 straps (centres at
# 39.52 + 75.6 k um for VDD and 31.52 + 75.6 k um for VSS).
[power.sources]
VDD = [
  ["TopMetal1", 39.52, 100.0], ["TopMetal1", 115.12, 100.0], ["TopMetal1", 190.72, 100.0],
  ["TopMetal1", 266.32, 100.0], ["TopMetal1", 341.92, 100.0], ["TopMetal1", 417.52, 100.0],
  ["TopMetal1", 493.12, 100.0], ["TopMetal1", 568.72, 100.0], ["TopMetal1", 644.32, 100.0],
  ["TopMetal1", 719.92, 100.0], ["TopMetal1", 795.52, 100.0], ["TopMetal1", 871.12, 100.0],
  ["TopMetal1", 946.72, 100.0], ["TopMetal1", 1022.32, 100.0], ["TopMetal1", 1097.92, 100.0],
  ["TopMetal1", 1173.52, 100.0], ["TopMetal1", 1249.12, 100.0], ["TopMetal1", 1324.72, 100.0],
  ["TopMetal1", 1400.32, 100.0], ["TopMetal1", 1475.92, 100.0], ["TopMetal1", 1551.52, 100.0],
  ["TopMetal1", 1627.12, 100.0], ["TopMetal1", 1702.72, 100.0], ["TopMetal1", 1778.32, 100.0],
  ["TopMetal1", 1853.92, 100.0], ["TopMetal1", 1929.52, 100.0], ["TopMetal1", 2005.12, 100.0],
  ["TopMetal1", 2080.72, 100.0], ["TopMetal1", 2156.32, 100.0],
  ["TopMetal1", 39.52, 300.0], ["TopMetal1", 115.12, 300.0], ["TopMetal1", 190.72, 300.0],
  ["TopMetal1", 266.32, 300.0], ["TopMetal1", 341.92, 300.0], ["TopMetal1", 417.52, 300.0],
  ["TopMetal1", 493.12, 300.0], ["TopMetal1", 568.72, 300.0], ["TopMetal1", 644.32, 300.0],
  ["TopMetal1", 719.92, 300.0], ["TopMetal1", 795.52, 300.0], ["TopMetal1", 871.12, 300.0],
  ["TopMetal1", 946.72, 300.0], ["TopMetal1", 1022.32, 300.0], ["TopMetal1", 1097.92, 300.0],
  ["TopMetal1", 1173.52, 300.0], ["TopMetal1", 1249.12, 300.0], ["TopMetal1", 1324.72, 300.0],
  ["TopMetal1", 1400.32, 300.0], ["TopMetal1", 1475.92, 300.0], ["TopMetal1", 1551.52, 300.0],
  ["TopMetal1", 1627.12, 300.0], ["TopMetal1", 1702.72, 300.0], ["TopMetal1", 1778.32, 300.0],
  ["TopMetal1", 1853.92, 300.0], ["TopMetal1", 1929.52, 300.0], ["TopMetal1", 2005.12, 300.0],
  ["TopMetal1", 2080.72, 300.0], ["TopMetal1", 2156.32, 300.0],
  ["TopMetal1", 39.52, 500.0], ["TopMetal1", 115.12, 500.0], ["TopMetal1", 190.72, 500.0],
  ["TopMetal1", 266.32, 500.0], ["TopMetal1", 341.92, 500.0], ["TopMetal1", 417.52, 500.0],
  ["TopMetal1", 493.12, 500.0], ["TopMetal1", 568.72, 500.0], ["TopMetal1", 644.32, 500.0],
  ["TopMetal1", 719.92, 500.0], ["TopMetal1", 795.52, 500.0], ["TopMetal1", 871.12, 500.0],
  ["TopMetal1", 946.72, 500.0], ["TopMetal1", 1022.32, 500.0], ["TopMetal1", 1097.92, 500.0],
  ["TopMetal1", 1173.52, 500.0], ["TopMetal1", 1249.12, 500.0], ["TopMetal1", 1324.72, 500.0],
  ["TopMetal1", 1400.32, 500.0], ["TopMetal1", 1475.92, 500.0], ["TopMetal1", 1551.52, 500.0],
  ["TopMetal1", 1627.12, 500.0], ["TopMetal1", 1702.72, 500.0], ["TopMetal1", 1778.32, 500.0],
  ["TopMetal1", 1853.92, 500.0], ["TopMetal1", 1929.52, 500.0], ["TopMetal1", 2005.12, 500.0],
  ["TopMetal1", 2080.72, 500.0], ["TopMetal1", 2156.32, 500.0],
  ["TopMetal1", 39.52, 700.0], ["TopMetal1", 115.12, 700.0], ["TopMetal1", 190.72, 700.0],
  ["TopMetal1", 266.32, 700.0], ["TopMetal1", 341.92, 700.0], ["TopMetal1", 417.52, 700.0],
  ["TopMetal1", 493.12, 700.0], ["TopMetal1", 568.72, 700.0], ["TopMetal1", 644.32, 700.0],
  ["TopMetal1", 719.92, 700.0], ["TopMetal1", 795.52, 700.0], ["TopMetal1", 871.12, 700.0],
  ["TopMetal1", 946.72, 700.0], ["TopMetal1", 1022.32, 700.0], ["TopMetal1", 1097.92, 700.0],
  ["TopMetal1", 1173.52, 700.0], ["TopMetal1", 1249.12, 700.0], ["TopMetal1", 1324.72, 700.0],
  ["TopMetal1", 1400.32, 700.0], ["TopMetal1", 1475.92, 700.0], ["TopMetal1", 1551.52, 700.0],
  ["TopMetal1", 1627.12, 700.0], ["TopMetal1", 1702.72, 700.0], ["TopMetal1", 1778.32, 700.0],
  ["TopMetal1", 1853.92, 700.0], ["TopMetal1", 1929.52, 700.0], ["TopMetal1", 2005.12, 700.0],
  ["TopMetal1", 2080.72, 700.0], ["TopMetal1", 2156.32, 700.0],
  ["TopMetal1", 39.52, 900.0], ["TopMetal1", 115.12, 900.0], ["TopMetal1", 190.72, 900.0],
  ["TopMetal1", 266.32, 900.0], ["TopMetal1", 341.92, 900.0], ["TopMetal1", 417.52, 900.0],
  ["TopMetal1", 493.12, 900.0], ["TopMetal1", 568.72, 900.0], ["TopMetal1", 644.32, 900.0],
  ["TopMetal1", 719.92, 900.0], ["TopMetal1", 795.52, 900.0], ["TopMetal1", 871.12, 900.0],
  ["TopMetal1", 946.72, 900.0], ["TopMetal1", 1022.32, 900.0], ["TopMetal1", 1097.92, 900.0],
  ["TopMetal1", 1173.52, 900.0], ["TopMetal1", 1249.12, 900.0], ["TopMetal1", 1324.72, 900.0],
  ["TopMetal1", 1400.32, 900.0], ["TopMetal1", 1475.92, 900.0], ["TopMetal1", 1551.52, 900.0],
  ["TopMetal1", 1627.12, 900.0], ["TopMetal1", 1702.72, 900.0], ["TopMetal1", 1778.32, 900.0],
  ["TopMetal1", 1853.92, 900.0], ["TopMetal1", 1929.52, 900.0], ["TopMetal1", 2005.12, 900.0],
  ["TopMetal1", 2080.72, 900.0], ["TopMetal1", 2156.32, 900.0],
  ["TopMetal1", 39.52, 1100.0], ["TopMetal1", 115.12, 1100.0], ["TopMetal1", 190.72, 1100.0],
  ["TopMetal1", 266.32, 1100.0], ["TopMetal1", 341.92, 1100.0], ["TopMetal1", 417.52, 1100.0],
  ["TopMetal1", 493.12, 1100.0], ["TopMetal1", 568.72, 1100.0], ["TopMetal1", 644.32, 1100.0],
  ["TopMetal1", 719.92, 1100.0], ["TopMetal1", 795.52, 1100.0], ["TopMetal1", 871.12, 1100.0],
  ["TopMetal1", 946.72, 1100.0], ["TopMetal1", 1022.32, 1100.0], ["TopMetal1", 1097.92, 1100.0],
  ["TopMetal1", 1173.52, 1100.0], ["TopMetal1", 1249.12, 1100.0], ["TopMetal1", 1324.72, 1100.0],
  ["TopMetal1", 1400.32, 1100.0], ["TopMetal1", 1475.92, 1100.0], ["TopMetal1", 1551.52, 1100.0],
  ["TopMetal1", 1627.12, 1100.0], ["TopMetal1", 1702.72, 1100.0], ["TopMetal1", 1778.32, 1100.0],
  ["TopMetal1", 1853.92, 1100.0], ["TopMetal1", 1929.52, 1100.0], ["TopMetal1", 2005.12, 1100.0],
  ["TopMetal1", 2080.72, 1100.0], ["TopMetal1", 2156.32, 1100.0],
  ["TopMetal1", 39.52, 1300.0], ["TopMetal1", 115.12, 1300.0], ["TopMetal1", 190.72, 1300.0],
  ["TopMetal1", 266.32, 1300.0], ["TopMetal1", 341.92, 1300.0], ["TopMetal1", 417.52, 1300.0],
  ["TopMetal1", 493.12, 1300.0], ["TopMetal1", 568.72, 1300.0], ["TopMetal1", 644.32, 1300.0],
  ["TopMetal1", 719.92, 1300.0], ["TopMetal1", 795.52, 1300.0], ["TopMetal1", 871.12, 1300.0],
  ["TopMetal1", 946.72, 1300.0], ["TopMetal1", 1022.32, 1300.0], ["TopMetal1", 1097.92, 1300.0],
  ["TopMetal1", 1173.52, 1300.0], ["TopMetal1", 1249.12, 1300.0], ["TopMetal1", 1324.72, 1300.0],
  ["TopMetal1", 1400.32, 1300.0], ["TopMetal1", 1475.92, 1300.0], ["TopMetal1", 1551.52, 1300.0],
  ["TopMetal1", 1627.12, 1300.0], ["TopMetal1", 1702.72, 1300.0], ["TopMetal1", 1778.32, 1300.0],
  ["TopMetal1", 1853.92, 1300.0], ["TopMetal1", 1929.52, 1300.0], ["TopMetal1", 2005.12, 1300.0],
  ["TopMetal1", 2080.72, 1300.0], ["TopMetal1", 2156.32, 1300.0]
]
VSS = [
  ["TopMetal1", 31.52, 100.0], ["TopMetal1", 107.12, 100.0], ["TopMetal1", 182.72, 100.0],
  ["TopMetal1", 258.32, 100.0], ["TopMetal1", 333.92, 100.0], ["TopMetal1", 409.52, 100.0],
  ["TopMetal1", 485.12, 100.0], ["TopMetal1", 560.72, 100.0], ["TopMetal1", 636.32, 100.0],
  ["TopMetal1", 711.92, 100.0], ["TopMetal1", 787.52, 100.0], ["TopMetal1", 863.12, 100.0],
  ["TopMetal1", 938.72, 100.0], ["TopMetal1", 1014.32, 100.0], ["TopMetal1", 1089.92, 100.0],
  ["TopMetal1", 1165.52, 100.0], ["TopMetal1", 1241.12, 100.0], ["TopMetal1", 1316.72, 100.0],
  ["TopMetal1", 1392.32, 100.0], ["TopMetal1", 1467.92, 100.0], ["TopMetal1", 1543.52, 100.0],
  ["TopMetal1", 1619.12, 100.0], ["TopMetal1", 1694.72, 100.0], ["TopMetal1", 1770.32, 100.0],
  ["TopMetal1", 1845.92, 100.0], ["TopMetal1", 1921.52, 100.0], ["TopMetal1", 1997.12, 100.0],
  ["TopMetal1", 2072.72, 100.0], ["TopMetal1", 2148.32, 100.0],
  ["TopMetal1", 31.52, 300.0], ["TopMetal1", 107.12, 300.0], ["TopMetal1", 182.72, 300.0],
  ["TopMetal1", 258.32, 300.0], ["TopMetal1", 333.92, 300.0], ["TopMetal1", 409.52, 300.0],
  ["TopMetal1", 485.12, 300.0], ["TopMetal1", 560.72, 300.0], ["TopMetal1", 636.32, 300.0],
  ["TopMetal1", 711.92, 300.0], ["TopMetal1", 787.52, 300.0], ["TopMetal1", 863.12, 300.0],
  ["TopMetal1", 938.72, 300.0], ["TopMetal1", 1014.32, 300.0], ["TopMetal1", 1089.92, 300.0],
  ["TopMetal1", 1165.52, 300.0], ["TopMetal1", 1241.12, 300.0], ["TopMetal1", 1316.72, 300.0],
  ["TopMetal1", 1392.32, 300.0], ["TopMetal1", 1467.92, 300.0], ["TopMetal1", 1543.52, 300.0],
  ["TopMetal1", 1619.12, 300.0], ["TopMetal1", 1694.72, 300.0], ["TopMetal1", 1770.32, 300.0],
  ["TopMetal1", 1845.92, 300.0], ["TopMetal1", 1921.52, 300.0], ["TopMetal1", 1997.12, 300.0],
  ["TopMetal1", 2072.72, 300.0], ["TopMetal1", 2148.32, 300.0],
  ["TopMetal1", 31.52, 500.0], ["TopMetal1", 107.12, 500.0], ["TopMetal1", 182.72, 500.0],
  ["TopMetal1", 258.32, 500.0], ["TopMetal1", 333.92, 500.0], ["TopMetal1", 409.52, 500.0],
  ["TopMetal1", 485.12, 500.0], ["TopMetal1", 560.72, 500.0], ["TopMetal1", 636.32, 500.0],
  ["TopMetal1", 711.92, 500.0], ["TopMetal1", 787.52, 500.0], ["TopMetal1", 863.12, 500.0],
  ["TopMetal1", 938.72, 500.0], ["TopMetal1", 1014.32, 500.0], ["TopMetal1", 1089.92, 500.0],
  ["TopMetal1", 1165.52, 500.0], ["TopMetal1", 1241.12, 500.0], ["TopMetal1", 1316.72, 500.0],
  ["TopMetal1", 1392.32, 500.0], ["TopMetal1", 1467.92, 500.0], ["TopMetal1", 1543.52, 500.0],
  ["TopMetal1", 1619.12, 500.0], ["TopMetal1", 1694.72, 500.0], ["TopMetal1", 1770.32, 500.0],
  ["TopMetal1", 1845.92, 500.0], ["TopMetal1", 1921.52, 500.0], ["TopMetal1", 1997.12, 500.0],
  ["TopMetal1", 2072.72, 500.0], ["TopMetal1", 2148.32, 500.0],
  ["TopMetal1", 31.52, 700.0], ["TopMetal1", 107.12, 700.0], ["TopMetal1", 182.72, 700.0],
  ["TopMetal1", 258.32, 700.0], ["TopMetal1", 333.92, 700.0], ["TopMetal1", 409.52, 700.0],
  ["TopMetal1", 485.12, 700.0], ["TopMetal1", 560.72, 700.0], ["TopMetal1", 636.32, 700.0],
  ["TopMetal1", 711.92, 700.0], ["TopMetal1", 787.52, 700.0], ["TopMetal1", 863.12, 700.0],
  ["TopMetal1", 938.72, 700.0], ["TopMetal1", 1014.32, 700.0], ["TopMetal1", 1089.92, 700.0],
  ["TopMetal1", 1165.52, 700.0], ["TopMetal1", 1241.12, 700.0], ["TopMetal1", 1316.72, 700.0],
  ["TopMetal1", 1392.32, 700.0], ["TopMetal1", 1467.92, 700.0], ["TopMetal1", 1543.52, 700.0],
  ["TopMetal1", 1619.12, 700.0], ["TopMetal1", 1694.72, 700.0], ["TopMetal1", 1770.32, 700.0],
  ["TopMetal1", 1845.92, 700.0], ["TopMetal1", 1921.52, 700.0], ["TopMetal1", 1997.12, 700.0],
  ["TopMetal1", 2072.72, 700.0], ["TopMetal1", 2148.32, 700.0],
  ["TopMetal1", 31.52, 900.0], ["TopMetal1", 107.12, 900.0], ["TopMetal1", 182.72, 900.0],
  ["TopMetal1", 258.32, 900.0], ["TopMetal1", 333.92, 900.0], ["TopMetal1", 409.52, 900.0],
  ["TopMetal1", 485.12, 900.0], ["TopMetal1", 560.72, 900.0], ["TopMetal1", 636.32, 900.0],
  ["TopMetal1", 711.92, 900.0], ["TopMetal1", 787.52, 900.0], ["TopMetal1", 863.12, 900.0],
  ["TopMetal1", 938.72, 900.0], ["TopMetal1", 1014.32, 900.0], ["TopMetal1", 1089.92, 900.0],
  ["TopMetal1", 1165.52, 900.0], ["TopMetal1", 1241.12, 900.0], ["TopMetal1", 1316.72, 900.0],
  ["TopMetal1", 1392.32, 900.0], ["TopMetal1", 1467.92, 900.0], ["TopMetal1", 1543.52, 900.0],
  ["TopMetal1", 1619.12, 900.0], ["TopMetal1", 1694.72, 900.0], ["TopMetal1", 1770.32, 900.0],
  ["TopMetal1", 1845.92, 900.0], ["TopMetal1", 1921.52, 900.0], ["TopMetal1", 1997.12, 900.0],
  ["TopMetal1", 2072.72, 900.0], ["TopMetal1", 2148.32, 900.0],
  ["TopMetal1", 31.52, 1100.0], ["TopMetal1", 107.12, 1100.0], ["TopMetal1", 182.72, 1100.0],
  ["TopMetal1", 258.32, 1100.0], ["TopMetal1", 333.92, 1100.0], ["TopMetal1", 409.52, 1100.0],
  ["TopMetal1", 485.12, 1100.0], ["TopMetal1", 560.72, 1100.0], ["TopMetal1", 636.32, 1100.0],
  ["TopMetal1", 711.92, 1100.0], ["TopMetal1", 787.52, 1100.0], ["TopMetal1", 863.12, 1100.0],
  ["TopMetal1", 938.72, 1100.0], ["TopMetal1", 1014.32, 1100.0], ["TopMetal1", 1089.92, 1100.0],
  ["TopMetal1", 1165.52, 1100.0], ["TopMetal1", 1241.12, 1100.0], ["TopMetal1", 1316.72, 1100.0],
  ["TopMetal1", 1392.32, 1100.0], ["TopMetal1", 1467.92, 1100.0], ["TopMetal1", 1543.52, 1100.0],
  ["TopMetal1", 1619.12, 1100.0], ["TopMetal1", 1694.72, 1100.0], ["TopMetal1", 1770.32, 1100.0],
  ["TopMetal1", 1845.92, 1100.0], ["TopMetal1", 1921.52, 1100.0], ["TopMetal1", 1997.12, 1100.0],
  ["TopMetal1", 2072.72, 1100.0], ["TopMetal1", 2148.32, 1100.0],
  ["TopMetal1", 31.52, 1300.0], ["TopMetal1", 107.12, 1300.0], ["TopMetal1", 182.72, 1300.0],
  ["TopMetal1", 258.32, 1300.0], ["TopMetal1", 333.92, 1300.0], ["TopMetal1", 409.52, 1300.0],
  ["TopMetal1", 485.12, 1300.0], ["TopMetal1", 560.72, 1300.0], ["TopMetal1", 636.32, 1300.0],
  ["TopMetal1", 711.92, 1300.0], ["TopMetal1", 787.52, 1300.0], ["TopMetal1", 863.12, 1300.0],
  ["TopMetal1", 938.72, 1300.0], ["TopMetal1", 1014.32, 1300.0], ["TopMetal1", 1089.92, 1300.0],
  ["TopMetal1", 1165.52, 1300.0], ["TopMetal1", 1241.12, 1300.0], ["TopMetal1", 1316.72, 1300.0],
  ["TopMetal1", 1392.32, 1300.0], ["TopMetal1", 1467.92, 1300.0], ["TopMetal1", 1543.52, 1300.0],
  ["TopMetal1", 1619.12, 1300.0], ["TopMetal1", 1694.72, 1300.0], ["TopMetal1", 1770.32, 1300.0],
  ["TopMetal1", 1845.92, 1300.0], ["TopMetal1", 1921.52, 1300.0], ["TopMetal1", 1997.12, 1300.0],
  ["TopMetal1", 2072.72, 1300.0], ["TopMetal1", 2148.32, 1300.0]
]
