# ============================================================================
# signoff.mk  Full rebuild and sign-off of the macro
# ============================================================================

SIGNOFF_JOBS  ?= 10
SIGNOFF_FLAGS ?=

# The project's own checks beside sign-off, each with its fault test. The
# coupling gate times the built layout under the specification's bound and
# passes a miss only where signoff/pending lists it, as in CI, and the
# glitch screen holds its quiet nets to their coupling limit.
OWN_CHECKS := checks check-rdc-fault check-syncbus-fault check-latency-fault check-reset-spread check-reset-spread-fault \
              check-lef check-pin-match check-pin-map check-lef-fault check-pin-match-fault check-pin-map-fault \
              harness harness-fault stack-scan-fault check-scan-spare-fault ci-coupling

# Checks that read sign-off's own results of the same layout, run after it.
# The stacked pair is timed on sign-off's extraction, and the Liberty check
# holds the typical view's power to sign-off's figure.
SIGNOFF_READERS := check-liberty check-liberty-fault stack stack-timing-fault

# Every analysis that the integration notes quote runs on the layout of the
# build, each with its planted faults, beside sign-off.
INTEGRATION_STEPS := integration integration-faults
INTEGRATION_LOG   := build/integration.log

.PHONY: signoff release own-checks signoff-readers integration-steps

# Each step's wall time goes to the log and to $(STEP_TIMES)
STEP_TIMES := build/step_times.txt

define timed
start=$$(date +%s); $(2); result=$$?; \
echo "TIME  $(1)  $$(( $$(date +%s) - start )) s  exit $$result" | tee -a $(STEP_TIMES); \
test $$result -eq 0
endef

# Every check runs even when an earlier one fails
define run_checks
	@mkdir -p build; status=0; \
	for check in $(1); do \
	  echo "=== $$check"; \
	  if $(call timed,$$check,$(MAKE) --no-print-directory $$check); then echo "PASS  $$check"; \
	  else echo "FAIL  $$check"; status=1; fi; \
	done; exit $$status
endef

own-checks:
	$(call run_checks,$(OWN_CHECKS))

signoff-readers:
	$(call run_checks,$(SIGNOFF_READERS))

integration-steps:
	$(call run_checks,$(INTEGRATION_STEPS))

# From a clean checkout: synthesis to the ECO, the views, whose power comes
# from the timed workload's activity, the own checks, sign-off with the
# integration analyses beside it, both of which run even when an own check
# fails, and the checks that read sign-off's results. The analyses, the
# timed power report among them, write to $(INTEGRATION_LOG) and their
# verdicts to the log.
signoff:
	@mkdir -p build; : > $(STEP_TIMES)
	@$(call timed,all,$(MAKE) --no-print-directory all)
	@$(call timed,eco,$(MAKE) --no-print-directory eco)
	@$(call timed,views,$(MAKE) --no-print-directory views)
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	( $(MAKE) --no-print-directory integration-steps > $(INTEGRATION_LOG) 2>&1; echo $$? > $(INTEGRATION_LOG).status ) & \
	$(call timed,signoff run,$(SIGNOFF_RUN) signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)) || status=1; \
	wait; \
	grep -E '^(PASS|FAIL|TIME) ' $(INTEGRATION_LOG); \
	test "$$(cat $(INTEGRATION_LOG).status 2>/dev/null)" = 0 || { echo "FAIL  integration analyses, see $(INTEGRATION_LOG)"; status=1; }; \
	$(MAKE) --no-print-directory signoff-readers || status=1; \
	exit $$status

release: SIGNOFF_FLAGS += --release
release: signoff
