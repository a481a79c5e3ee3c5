# ------------------------------------------------------------------------------
# itabirite_rdc.limits.toml  Specification limits for the read channel macro
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"

# Planned size is about 105,000 cells; this is a ceiling at twice that.
cells = 210000

[limits]
ir_drop_pct = 3

# TopMetal2 belongs to the chip.
[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 6.25
uncertainty_ns = [0.05, 0.1875]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["fe_data_*", "fe_valid", "fe_freq*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["dm_*"]
modes     = ["func"]
output_ns = [0.0, 2.8]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["sync_in*", "sync_out*"]
modes     = ["func"]
input_ns  = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Two bits per cycle at 160 MHz, from the workload run's FIGURE channel_mbps line.
[[goal]]
figure = "bench_channel_mbps"
min    = 320

# Outline frozen at RTL freeze: 62% starting utilization of the cells after
# scan insertion (1,421,878 um2) and the six SRAMs, in a 1.5:1 core of
# 2,189.28 x 1,459.08 um, which with its margins is a die of 2,212.32 x
# 1,481.76 um (3,278,127 um2).
[[goal]]
figure = "die_area_um2"
max    = 3280000
