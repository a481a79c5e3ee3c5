# ============================================================================
# check_reset_crossings.tcl  Flat netlist for the reset crossing check
# ============================================================================

set top    $::env(RDC_TOP)
set output $::env(RDC_JSON)

# ----------------------------------------------------------------------------
# Cells, macros and RTL
# ----------------------------------------------------------------------------

foreach lib $::env(RDC_LIBS) {
  yosys read_liberty -lib $lib
}

set parameters {}
foreach parameter $::env(RDC_PARAMETERS) {
  lappend parameters -G $parameter
}

# Assertions are left out, because the frontend does not take every SVA form
# that the simulator runs.
yosys read_slang -j 1 --ignore-assertions --top $top {*}$parameters {*}$::env(RDC_FILES)
yosys hierarchy -check -top $top
yosys proc
yosys flatten

# ----------------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------------

# Each tie turns an input port into a constant, which folds the scan reset
# bypass muxes before the reset trees are traced.
foreach tie $::env(RDC_TIES) {
  lassign [split $tie =] port value
  yosys delete -input $top/w:$port
  yosys connect -set $port $value $top
}

# ----------------------------------------------------------------------------
# Gate-level logic, registers kept by name
# ----------------------------------------------------------------------------

# The second pass maps the adder cells that the first one makes, since the
# selection held only the cells that were there before it.
yosys techmap $top/t:\$*ff* %n
yosys techmap $top/t:\$*ff* %n
yosys opt_expr
yosys opt_clean
yosys stat
yosys write_json $output
