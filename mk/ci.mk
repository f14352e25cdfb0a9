# Continuous integration

CI_BUILD := $(BUILD)/ci
CI_STEPS := ci-signoff ci-final place-gp early check-floorplan ci-floorplan-fault ci-overflow-check

.PHONY: ci ci-steps ci-signoff ci-final ci-floorplan-fault ci-overflow-check
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "CI step $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "CI step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-steps:
	@echo $(CI_STEPS)

# Lock, design description, testbench, coverage and mutants
ci-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/signoff

# Final revision: the patches apply, and its lock, design, testbench and coverage
ci-final: final-sources
	signoff run signoff/$(DESIGN)_final.toml --only lock,design,bench,coverage --out $(CI_BUILD)/signoff_final

# Show that the floorplan check fails on a turned RAM, a misplaced pin and a
# signal wire on M8
ci-floorplan-fault:
	@echo "Expecting the floorplan check to fail on tests/cases/check_floorplan_bad.tcl"
	@mkdir -p $(CI_BUILD)
	@if $(MAKE) --no-print-directory check-floorplan FLOORPLAN_EDIT=$(CURDIR)/tests/cases/check_floorplan_bad.tcl \
		> $(CI_BUILD)/floorplan_fault.log 2>&1; then \
		echo "The floorplan check passed a bad floorplan"; exit 1; fi
	@grep -E "FAIL|line RAM 1|fab_wr_valid|fab_wr_ready" $(CI_BUILD)/floorplan_fault.log
	@grep -q "FAIL macros" $(CI_BUILD)/floorplan_fault.log && grep -q "FAIL pins" $(CI_BUILD)/floorplan_fault.log && \
		grep -q "FAIL layers" $(CI_BUILD)/floorplan_fault.log

# Show that the overflow check passes a clear global route and fails on
# overflow in its table or on a congestion report
OVERFLOW_CASES := tests/cases/overflow
ci-overflow-check:
	scripts/check_overflow.sh $(OVERFLOW_CASES)/clear.log $(OVERFLOW_CASES)/none.rpt
	@if scripts/check_overflow.sh $(OVERFLOW_CASES)/left.log; then \
		echo "The overflow check passed a route with overflow"; exit 1; fi
	@if scripts/check_overflow.sh $(OVERFLOW_CASES)/clear.log $(OVERFLOW_CASES)/report.rpt; then \
		echo "The overflow check passed a route with a congestion report"; exit 1; fi
	@echo "The overflow check failed on both bad cases, as it must"
