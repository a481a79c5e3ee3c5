# ============================================================================
# views_run.mk  Command line of the hand-off view sessions
# ============================================================================

VIEWS_RUN = $(LAYOUT_TOOL) -no_splash -threads $(VIEWS_THREADS) -exit
