TESTS_WORK ?= build/sim
TESTS_RESULTS = $(or $(FLOW_RESULTS),build/flow/results/ihp-sg13g2/cmd/$(or $(FLOW_VARIANT),base))

# SCAN SHIFT
# flow.mk gives CHECK_DB a default of its own, so only a CHECK_DB set on the
# command line or in the environment replaces the final database here.
SCAN_SHIFT_DB = $(if $(filter command line environment override,$(origin CHECK_DB)),$(CHECK_DB),$(TESTS_RESULTS)/6_final.odb)
SCAN_REPORT ?= $(subst /results/,/reports/,$(dir $(SCAN_SHIFT_DB)))scan_chains.rpt
SCAN_CASES ?= $(sort $(wildcard tests/cases/scan_*.tcl))

.PHONY: scan-shift scan-shift-case
scan-shift:
	@tests/scan_shift/run.sh $(SCAN_SHIFT_DB) $(SCAN_REPORT) $(TESTS_WORK)/scan_shift

scan-shift-case:
	@test -n "$(SCAN_CASES)" || { echo "FAIL no scan cases under tests/cases"; exit 1; }
	@for case in $(SCAN_CASES); do \
		name=$$(basename $$case .tcl); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		test -n "$$expect" || { echo "FAIL $$name names no expected failure"; exit 1; }; \
		log=$(TESTS_WORK)/cases/$$name.log; \
		mkdir -p $(TESTS_WORK)/cases; \
		if tests/scan_shift/run.sh $(SCAN_SHIFT_DB) $(SCAN_REPORT) $(TESTS_WORK)/cases/$$name $$case >$$log 2>&1; then \
			echo "FAIL $$name: the check passed"; exit 1; fi; \
		grep -q "^FAIL $$expect" $$log || { echo "FAIL $$name: no line 'FAIL $$expect'"; tail -3 $$log; exit 1; }; \
		echo "$$name: $$(grep -m1 "^FAIL $$expect" $$log)"; \
		rm -f $(TESTS_WORK)/cases/$$name/cmd.v $(TESTS_WORK)/cases/$$name/sim.vvp; \
	done

# FOUR-STATE RESET
FOUR_STATE_CASES ?= $(sort $(wildcard tests/cases/four_state_*.patch))

.PHONY: four-state four-state-case
four-state:
	@tests/four_state/run.sh $(TESTS_WORK)/four_state

four-state-case:
	@test -n "$(FOUR_STATE_CASES)" || { echo "FAIL no four-state cases under tests/cases"; exit 1; }
	@for case in $(FOUR_STATE_CASES); do \
		name=$$(basename $$case .patch); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		test -n "$$expect" || { echo "FAIL $$name names no expected failure"; exit 1; }; \
		log=$(TESTS_WORK)/cases/$$name.log; \
		mkdir -p $(TESTS_WORK)/cases; \
		if tests/four_state/run.sh $(TESTS_WORK)/cases/$$name $$case >$$log 2>&1; then \
			echo "FAIL $$name: the check passed"; exit 1; fi; \
		grep -q "^FAIL $$expect" $$log || { echo "FAIL $$name: no line 'FAIL $$expect'"; tail -3 $$log; exit 1; }; \
		echo "$$name: $$(grep -m1 "^FAIL $$expect" $$log)"; \
	done

# PROCESSING BOUND
.PHONY: processing-bound
processing-bound:
	@tests/processing_bound/run.sh $(TESTS_WORK)/processing_bound
