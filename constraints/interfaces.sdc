# ============================================================================
# interfaces.sdc  Port drivers, loads and external budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.020 [get_ports {fe_freq* dm_* prdata* pready pslverr}]
set_load 0.010 [get_ports {sync_out* scan_out* scan_en_out test_mode_out}]

# ----------------------------------------------------------------------------
# Budgets from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# Front end, west edge
# ----------------------------------------------------------------------------

set_input_delay  {*}$clk_outside -max 2.5 [get_ports {fe_data_* fe_valid}]
set_input_delay  {*}$clk_outside -min 0.0 [get_ports {fe_data_* fe_valid}]
set_output_delay {*}$clk_outside -max 2.5 [get_ports fe_freq*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports fe_freq*]

# ----------------------------------------------------------------------------
# Demodulator, east edge
# ----------------------------------------------------------------------------

set_output_delay {*}$clk_outside -max 2.8 [get_ports dm_*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports dm_*]

# ----------------------------------------------------------------------------
# Servo sync bus, south in and north out
# ----------------------------------------------------------------------------

# Each side of an abutted pair keeps 2.2 ns of the functional period for its
# own part, so the outside takes the rest, in shift mode too.
# This split holds only for two instances on one sample clock. On independent
# clocks the abutment is an asynchronous crossing that no delay here bounds.
# The servo must then hold each bus word and each frame-sync level for at
# least 60 ns, two periods of the slowest sample clock (25 ns at 40 MHz) and
# two capture windows of 4.4 ns, rounded up. Inside, only the write gate is
# read, through its synchronizer.
set sync_outside [expr {6.25 - 2.2}]

# Stacked instances' clocks may arrive up to 0.6 ns apart. The two sides
# budget 0.4 ns of it for hold, 0.15 ns on the inputs, whose long leg from
# the south edge has no setup to spare, and 0.25 ns on the outputs, whose
# hold delay cells take about three times as long at the slow corner as at
# the fast one. The rest is the pair's own hold margin, which make stack
# holds to 50 ps at 0.6 ns either way.
set sync_skew_in  0.15
set sync_skew_out 0.25

set_input_delay  {*}$clk_outside -max $sync_outside   [get_ports sync_in*]
set_input_delay  {*}$clk_outside -min -$sync_skew_in  [get_ports sync_in*]
set_output_delay {*}$clk_outside -max $sync_outside   [get_ports sync_out*]
set_output_delay {*}$clk_outside -min -$sync_skew_out [get_ports sync_out*]

# ----------------------------------------------------------------------------
# APB, east edge
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]

set_input_delay  {*}$pclk_outside -max 10.0 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0.0  $apb_inputs
set_output_delay {*}$pclk_outside -max 10.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0  $apb_outputs
