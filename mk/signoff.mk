# Sign-off and own checks

SIGNOFF_OUT     ?= $(BUILD)/signoff/$(DESIGN)
SIGNOFF_RESULTS ?= $(FLOW_RESULT)
SIGNOFF_JOBS    ?= 10
# A full run renews the figures in runs/signoff.csv
SIGNOFF_FLAGS   ?= --record
OWN_OUT         ?= $(BUILD)/own
# The four-state reset check reads the revision's design description and
# expects its ID register value (Shkhara-SFB interface, Registers)
XCHECK_DESIGN   ?= design.json
XCHECK_ID       ?= 5FB00100

.PHONY: signoff signoff-base signoff-run own-checks scan-shift scan-shift-fault xcheck xcheck-fault

# Rebuild both revisions to GDS, sign each off, then run the checks that the command does not make
signoff: gds
	@$(MAKE) --no-print-directory signoff-run; status=$$?; \
	$(MAKE) --no-print-directory -k own-checks; own=$$?; \
	$(MAKE) --no-print-directory signoff-final; final=$$?; \
	echo "Sign-off reports:     $(SIGNOFF_OUT)/report.json, $(BUILD)/signoff/$(DESIGN)_final/report.json"; \
	echo "Own checks:           $(OWN_OUT)/*.log, $(BUILD)/final/own/*.log"; \
	echo "Layouts:              $(SIGNOFF_RESULTS)/6_final.gds, $(BUILD)/final/$(DESIGN)/results/6_final.gds"; \
	test $$status -eq 0 -a $$own -eq 0 -a $$final -eq 0

# Rebuild the base revision alone
signoff-base: gds
	@$(MAKE) --no-print-directory signoff-run; status=$$?; \
	$(MAKE) --no-print-directory -k own-checks; own=$$?; \
	test $$status -eq 0 -a $$own -eq 0

signoff-run:
	signoff run signoff/$(DESIGN).toml -D results=$(SIGNOFF_RESULTS) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

# Own checks on the routed design
OWN_CHECKS := check-floorplan check-vt check-vt-fault check-clock check-clock-fault scan-shift scan-shift-fault xcheck xcheck-fault
own-checks:
	@mkdir -p $(OWN_OUT)
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check FLOORPLAN_ODB=$(SIGNOFF_RESULTS)/6_final.odb \
			CHECK_VT_ODB=$(SIGNOFF_RESULTS)/6_final.odb CHECK_CLOCK_ODB=$(SIGNOFF_RESULTS)/6_final.odb > $(OWN_OUT)/$$check.log 2>&1; then \
			passed=$$((passed + 1)); echo "PASS $$check"; \
		else failed=$$((failed + 1)); echo "FAIL $$check (see $(OWN_OUT)/$$check.log)"; fi; \
	done; \
	echo "Own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Scan shift through every chain of the routed netlist
scan-shift:
	scripts/scan_shift_sim.sh --out $(OWN_OUT)/scan_shift $(SIGNOFF_RESULTS)/6_final.odb

# Show that the shift simulation fails on a broken chain
scan-shift-fault:
	@mkdir -p $(OWN_OUT)
	@if scripts/scan_shift_sim.sh --break --out $(OWN_OUT)/scan_shift_fault $(SIGNOFF_RESULTS)/6_final.odb \
		> $(OWN_OUT)/scan_shift_fault.log 2>&1; then \
		echo "The scan shift simulation passed a broken chain"; exit 1; fi
	@grep -q "FAIL scan: the shift with reg_clk" $(OWN_OUT)/scan_shift_fault.log || \
		{ echo "The scan shift simulation failed for another reason:"; tail -5 $(OWN_OUT)/scan_shift_fault.log; exit 1; }
	@echo "The scan shift simulation failed on the broken chain, as it must"

# Four-state reset check of the RTL
xcheck:
	scripts/xcheck_reset.sh --design $(XCHECK_DESIGN) --id $(XCHECK_ID) --out $(OWN_OUT)/xcheck

# Show that the reset check fails when a control output stays unknown
xcheck-fault:
	@mkdir -p $(OWN_OUT)
	@if scripts/xcheck_reset.sh --design $(XCHECK_DESIGN) --id $(XCHECK_ID) --out $(OWN_OUT)/xcheck_fault --define XCHECK_BREAK > $(OWN_OUT)/xcheck_fault.log 2>&1; then \
		echo "The reset check passed a design with an unknown output"; exit 1; fi
	@grep -q "bench reported failures" $(OWN_OUT)/xcheck_fault.log || \
		{ echo "The reset check failed for another reason:"; tail -5 $(OWN_OUT)/xcheck_fault.log; exit 1; }
	@echo "The reset check failed on the unknown output, as it must"
