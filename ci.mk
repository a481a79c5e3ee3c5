# ============================================================================
# ci.mk  Checks of every landing
# ============================================================================

CI := build/ci

CI_STEPS := ci-model ci-vectors ci-function ci-flow ci-layout ci-timing ci-coupling \
            ci-router ci-floorplan ci-early ci-equiv ci-xprop ci-rdc ci-syncbus ci-handshake ci-views \
            ci-scan ci-power

.PHONY: ci $(CI_STEPS)

# Every step runs even when an earlier one fails, and the last line counts
# them as the test summary.
ci:
	@mkdir -p $(CI); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "PASS  $$step"; \
	  else failed=$$((failed + 1)); echo "FAIL  $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------

ci-model:
	python3 -m pytest -p no:cacheprovider -q model/test_model.py

# The committed vectors must be what the committed generator writes
ci-vectors:
	rm -rf $(CI)/cases
	python3 tests/gen_cases.py --out $(CI)/cases > $(CI)/gen_cases.log
	diff -r -q tests/cases $(CI)/cases -x README.rst

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

# An open item must be listed in a pending file, else the verdict is FAIL
ci-function:
	$(SIGNOFF_RUN) signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI)/function -j 8

# ----------------------------------------------------------------------------
# Flow at full size
# ----------------------------------------------------------------------------

ci-flow:
	$(MAKE) --no-print-directory all eco

ci-layout: $(ECO).odb
	@mkdir -p $(CI)
	$(call layout,flow/check_layout.tcl,$(ECO).odb,$(CI)/layout_func,MODE=func MODE_SDC="$(FUNC_SDC) constraints/scan.sdc constraints/duty_cycle.sdc")
	$(call layout,flow/check_layout.tcl,$(ECO).odb,$(CI)/layout_shift,MODE=shift MODE_SDC="$(SHIFT_SDC)")
	@! grep -h -i -E 'not found|matches no' $(LOGS)/layout_func.log $(LOGS)/layout_shift.log

# Negative slack passes only where signoff/pending lists that slack item
ci-timing: $(ECO_TIMING)
	@cat $^
	@test "$$(grep -c '^TIMING' $^ | awk -F: '{ n += $$2 } END { print n }')" -eq 4 || { echo "timing summary incomplete"; exit 1; }
	@status=0; \
	for item in $$(awk '$$1 == "TIMING" { if (NF != 19 || $$6 == "none" || $$11 == "none") print "unparsed/" $$2 "/" $$3; \
	    if ($$6 < 0) print "setup/" $$2 "/" $$3; if ($$11 < 0) print "hold/" $$2 "/" $$3; \
	    if ($$16 < 0) print "recovery/" $$2 "/" $$3; if ($$19 < 0) print "removal/" $$2 "/" $$3 }' $^); do \
	  if grep -q "^$(TOP):slack:$$item" signoff/pending 2>/dev/null; then echo "listed $$item"; \
	  else echo "negative slack $$item"; status=1; fi; \
	done; exit $$status

# Negative slack under the coupling bound passes only where signoff/pending
# lists its item (coupling/CHECK/MODE). A gate that stops before its
# verdict, on a failed session or an unread reading, fails the step.
ci-coupling: $(ECO).odb $(ECO).gds
	@mkdir -p $(CI)
	@$(MAKE) --no-print-directory coupling > $(CI)/coupling.log 2>&1; gate=$$?; \
	grep -E '^(COUPLING fail|PASS  coupling|FAIL  coupling)' $(CI)/coupling.log; \
	test $$gate -eq 0 && exit 0; \
	grep -q '^FAIL  coupling: negative slack under the bound' $(CI)/coupling.log \
	  || { tail -n 20 $(CI)/coupling.log; echo "the coupling gate gave no verdict"; exit 1; }; \
	status=0; \
	for item in $$(awk '$$1 == "COUPLING" && $$2 == "fail" { print $$3 }' $(CI)/coupling.log | sort -u); do \
	  if grep -q "^$$item[[:space:]]" signoff/pending 2>/dev/null; then echo "listed $$item"; \
	  else echo "negative slack $$item"; status=1; fi; \
	done; exit $$status
	$(MAKE) --no-print-directory coupling-fault
	$(MAKE) --no-print-directory glitch-screen GLITCH_SWEEP_JOBS=12
	$(MAKE) --no-print-directory glitch-screen-fault

ci-router: $(ECO).odb
	@count=$$(grep -oE 'Number of violations = [0-9]+' $(LOGS)/5_2_route.log | tail -n 1 | grep -oE '[0-9]+'); \
	test -n "$$count" || { echo "no violation count in $(LOGS)/5_2_route.log"; exit 1; }; \
	echo "router violations $$count before the ECO"; test "$$count" -eq 0
	@grep -E '^ECO router violations [0-9]+, antenna violations [0-9]+$$' $(REPORTS)/7_eco.rpt \
	  || { echo "no violation count in $(REPORTS)/7_eco.rpt"; exit 1; }
	@grep -q -E '^ECO router violations 0, antenna violations 0$$' $(REPORTS)/7_eco.rpt

ci-floorplan:
	$(MAKE) --no-print-directory check_floorplan

ci-early:
	$(SIGNOFF_RUN) signoff/$(TOP).toml --early $(BUILD)/3_2_stitch.def --out $(CI)/early -j 8

ci-equiv:
	$(MAKE) --no-print-directory check-equiv

ci-xprop:
	$(MAKE) --no-print-directory check-xprop

ci-rdc:
	$(MAKE) --no-print-directory check-rdc
	$(MAKE) --no-print-directory check-rdc-fault

ci-syncbus:
	$(MAKE) --no-print-directory check-syncbus

# presetn inside a settings request, on the RTL and on this flow's netlist
ci-handshake: $(ECO).odb
	$(MAKE) --no-print-directory check-handshake-reset
	$(MAKE) --no-print-directory check-handshake-sdf

# The committed views must equal the ones built from this layout, and state
# the clock check's mean register arrival
ci-views: $(ECO).odb
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory check-lef check-pin-match check-pin-map check-pin-map-fault
	$(MAKE) --no-print-directory harness harness-fault
	$(MAKE) --no-print-directory check-latency
	$(MAKE) --no-print-directory check-latency-fault
	$(SIGNOFF_RUN) signoff/$(TOP).toml --only rebuilt --out $(CI)/rebuilt

# Scan shift through every chain of the routed netlist, and a clocked spare
# register on no chain, which must fail it
ci-scan: $(ECO).odb
	$(MAKE) --no-print-directory check-scan
	$(MAKE) --no-print-directory check-scan-spare-fault

# The timed workload's power and current at each corner, whose activity the
# views read, with the report's planted faults
ci-power: $(ECO).odb
	$(MAKE) --no-print-directory timed-power
	$(MAKE) --no-print-directory timed-power-fault
