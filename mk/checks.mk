# Vt mix and clock tree checks

CHECK_BUILD ?= $(FLOW_BUILD)/checks

# Vt mix of the final database
CHECK_VT_ODB      ?= $(FLOW_RESULT)/6_final.odb
CHECK_VT_EDIT     ?=
CHECK_VT_MAX_SLVT ?= 0.28

.PHONY: check-vt check-vt-fault
check-vt:
	@test -f $(CHECK_VT_ODB) || { echo "$(CHECK_VT_ODB) is missing: run the flow first"; exit 1; }
	CHECK_VT_ODB=$(CHECK_VT_ODB) CHECK_VT_EDIT=$(CHECK_VT_EDIT) CHECK_VT_MAX_SLVT=$(CHECK_VT_MAX_SLVT) \
		openroad -exit -no_init -no_splash scripts/check_vt.tcl

# Show that the Vt check fails when half the logic is swapped to SLVT
check-vt-fault:
	@echo "Expecting the Vt check to fail on tests/cases/check_vt_bad.tcl"
	@mkdir -p $(CHECK_BUILD)
	@if $(MAKE) --no-print-directory check-vt CHECK_VT_EDIT=$(CURDIR)/tests/cases/check_vt_bad.tcl \
		> $(CHECK_BUILD)/vt_fault.log 2>&1; then \
		echo "The Vt check passed a design with too many SLVT cells"; exit 1; fi
	@grep -E "Swapped|SL |FAIL" $(CHECK_BUILD)/vt_fault.log
	@grep -q "FAIL slvt_share" $(CHECK_BUILD)/vt_fault.log

# Clock insertion and skew, one corner per session
# Both corners read the same parasitics. The SPEF beside the database is used
# when there is one, and placement estimates otherwise.
CHECK_CLOCK_ODB              ?= $(FLOW_RESULT)/6_final.odb
CHECK_CLOCK_SPEF             ?= $(wildcard $(basename $(CHECK_CLOCK_ODB)).spef)
CHECK_CLOCK_EDIT             ?=
CHECK_CLOCK_CORNERS          ?= slow fast
CHECK_CLOCK_MAX_SKEW_PS      ?= 60
CHECK_CLOCK_MAX_INSERTION_PS ?= 500

.PHONY: check-clock check-clock-fault
check-clock:
	@test -f $(CHECK_CLOCK_ODB) || { echo "$(CHECK_CLOCK_ODB) is missing: run make cts first"; exit 1; }
	@failed=0; \
	for corner in $(CHECK_CLOCK_CORNERS); do \
		libs=$$($(ORFS) print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z_]*: //p'); \
		test -n "$$libs" || { echo "No libraries for the $$corner corner"; exit 1; }; \
		CHECK_CLOCK_CORNER=$$corner CHECK_CLOCK_LIBS="$$libs" CHECK_CLOCK_ODB=$(CHECK_CLOCK_ODB) \
			CHECK_CLOCK_SPEF=$(CHECK_CLOCK_SPEF) CHECK_CLOCK_EDIT=$(CHECK_CLOCK_EDIT) \
			CHECK_CLOCK_SDC=$(CURDIR)/constraints/func.sdc SFB_CONSTRAINTS_DIR=$(CURDIR)/constraints \
			CHECK_CLOCK_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
			CHECK_CLOCK_MAX_SKEW_PS=$(CHECK_CLOCK_MAX_SKEW_PS) CHECK_CLOCK_MAX_INSERTION_PS=$(CHECK_CLOCK_MAX_INSERTION_PS) \
			openroad -exit -no_init -no_splash scripts/check_clock.tcl || failed=$$((failed + 1)); \
	done; \
	echo "Clock check: $$failed of $(words $(CHECK_CLOCK_CORNERS)) corners failed"; \
	test $$failed -eq 0

# Show that the clock check fails on a port register clocked late
check-clock-fault:
	@echo "Expecting the clock check to fail on tests/cases/check_clock_bad.tcl"
	@mkdir -p $(CHECK_BUILD)
	@if $(MAKE) --no-print-directory check-clock CHECK_CLOCK_CORNERS=slow \
		CHECK_CLOCK_EDIT=$(CURDIR)/tests/cases/check_clock_bad.tcl > $(CHECK_BUILD)/clock_fault.log 2>&1; then \
		echo "The clock check passed a late port register"; exit 1; fi
	@grep -E "Delayed|latest sink|FAIL" $(CHECK_BUILD)/clock_fault.log
	@register=$$(sed -n 's/^Delayed the clock of \(.*\) through.*/\1/p' $(CHECK_BUILD)/clock_fault.log); \
	test -n "$$register" && grep -qF "latest sink $$register/" $(CHECK_BUILD)/clock_fault.log && \
	grep -q "FAIL clk_skew" $(CHECK_BUILD)/clock_fault.log
