# ============================================================================
# signoff.mk  Full rebuild and sign-off of the macro
# ============================================================================

SIGNOFF_JOBS  ?= 10
SIGNOFF_FLAGS ?=

# The project's own checks beside sign-off, each with its fault test
OWN_CHECKS := checks check-rdc-fault check-syncbus-fault check-latency-fault \
              check-views check-lef-fault check-pin-match-fault check-liberty-fault \
              stack stack-timing-fault stack-scan-fault

.PHONY: signoff release own-checks

# Every check runs even when an earlier one fails
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then echo "PASS  $$check"; \
	  else echo "FAIL  $$check"; status=1; fi; \
	done; exit $$status

# From a clean checkout: synthesis to the ECO, the views, the own checks and
# then sign-off, which runs even when an own check fails.
signoff:
	$(MAKE) --no-print-directory all eco views
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(SIGNOFF_RUN) signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

release: SIGNOFF_FLAGS += --release
release: signoff
