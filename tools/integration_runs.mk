# ============================================================================
# integration_runs.mk  Command lines of the integration analyses
# ============================================================================

# Included by integration.mk at the repository root. The variables it names
# are read when a recipe runs.

INTEGRATION_RUN = $(LAYOUT_TOOL) -no_splash -threads $(INTEGRATION_THREADS) -exit
