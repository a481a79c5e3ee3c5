# ============================================================================
# tools.mk  Command lines of the synthesis and layout tools
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_TOOL   := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

LAYOUT_TOOL := laypnr
LAYOUT_RUN   = $(LAYOUT_TOOL) -no_splash -threads $(THREADS) -exit

# The tree builder trades skew for slack unless a bound is given.
CTS_TOOL_ARGS := -max_skew 0.3

# Settings that the routing and ECO stages source ahead of their repairs
REPAIR_SETTINGS := tools/repair.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_RUN := signoff run
