# Hand-off views

# The views are written from the results that the flow left, which these
# rules never rebuild. Each revision gets a folder of its own.
VIEWS_DIR        := $(BUILD)/views
VIEWS_WORK       := $(VIEWS_DIR)/work
VIEWS_CORES      ?= 3
VIEWS_CORNERS    := ss tt ff
VIEWS_PARASITICS ?= spef
VIEWS_PARTS      ?= gds physical spef model-sdc $(addprefix liberty-,$(VIEWS_CORNERS)) sdc manifest

VIEWS_OUT     = $(VIEWS_DIR)/$(VIEWS_NAME)
VIEWS_SCRATCH = $(VIEWS_WORK)/$(VIEWS_NAME)
VIEWS_ODB    ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_SPEF    = $(if $(wildcard $(VIEWS_RESULTS)/6_final.spef),$(VIEWS_RESULTS)/6_final.spef,$(VIEWS_SCRATCH)/$(DESIGN).spef)
VIEWS_EXTRACT  = $(and $(filter spef,$(VIEWS_PARASITICS)),$(filter $(VIEWS_SCRATCH)/%,$(VIEWS_SPEF)))
VIEWS_OPENROAD = openroad -exit -no_init -no_splash -threads $(VIEWS_CORES)

# Corner libraries from the platform
VIEWS_SETTINGS := WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES RAM_LIB_FILES RCX_RULES SET_RC_TCL
views_setting   = $(shell sed -n 's/^$(1): //p' $(VIEWS_SCRATCH)/platform.txt)
VIEWS_LIBS_ss   = $(call views_setting,WC_NLDM_LIB_FILES) $(call views_setting,RAM_LIB_FILES)
VIEWS_LIBS_tt   = $(call views_setting,TC_NLDM_LIB_FILES) $(call views_setting,RAM_LIB_FILES)
VIEWS_LIBS_ff   = $(call views_setting,BC_NLDM_LIB_FILES) $(call views_setting,RAM_LIB_FILES)

.PHONY: views views-revision views-grt-test $(addprefix views-,$(VIEWS_PARTS))

# Write both revisions
views:
	@$(MAKE) --no-print-directory views-revision VIEWS_NAME=base VIEWS_RESULTS=$(FLOW_RESULT)
	@$(MAKE) --no-print-directory views-revision VIEWS_NAME=final VIEWS_RESULTS=$(FINAL_FLOW_BUILD)/results

views-revision:
	@test -n "$(VIEWS_NAME)" -a -n "$(VIEWS_RESULTS)" || { echo "views: set VIEWS_NAME and VIEWS_RESULTS"; exit 1; }
	@test -f $(VIEWS_ODB) || { echo "views: $(VIEWS_ODB) is missing, so the $(VIEWS_NAME) views cannot be written"; exit 1; }
	@echo "Writing the $(VIEWS_NAME) views in $(VIEWS_OUT) from $(VIEWS_ODB)"
	rm -rf $(VIEWS_OUT) $(VIEWS_SCRATCH)
	mkdir -p $(VIEWS_OUT) $(VIEWS_SCRATCH)
	@$(ORFS) $(addprefix print-,$(VIEWS_SETTINGS)) > $(VIEWS_SCRATCH)/platform.txt
	@for setting in $(VIEWS_SETTINGS); do \
		grep -q "^$$setting: ." $(VIEWS_SCRATCH)/platform.txt || { echo "views: the platform gives no $$setting"; exit 1; }; \
	done
	@for part in $(VIEWS_PARTS); do \
		$(MAKE) --no-print-directory views-$$part || { echo "views: the $$part step failed for the $(VIEWS_NAME) views"; exit 1; }; \
	done
	@echo "Wrote the $(VIEWS_NAME) views, listed in $(VIEWS_OUT)/manifest.txt"

# Copy the layout
views-gds:
	@test -f $(VIEWS_RESULTS)/6_final.gds || { echo "views: $(VIEWS_RESULTS)/6_final.gds is missing"; exit 1; }
	@echo "Copying the GDS"
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_OUT)/$(DESIGN).gds

# Write the netlist and the abstract, and extract where the flow left no SPEF
views-physical:
	@echo "Writing the netlist and the abstract LEF$(if $(VIEWS_EXTRACT), and extracting $(VIEWS_SPEF))"
	@VIEWS_STEP=physical VIEWS_LIBS= VIEWS_ODB=$(VIEWS_ODB) DESIGN_NAME=$(DESIGN) \
		VIEWS_NETLIST=$(VIEWS_OUT)/$(DESIGN).v VIEWS_LEF=$(VIEWS_OUT)/$(DESIGN).lef \
		$(if $(VIEWS_EXTRACT),VIEWS_SPEF_OUT=$(VIEWS_SPEF)) \
		RCX_RULES='$(call views_setting,RCX_RULES)' \
		$(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_SCRATCH)/physical.log 2>&1 || \
		{ tail -20 $(VIEWS_SCRATCH)/physical.log; echo "views: openroad failed, see $(VIEWS_SCRATCH)/physical.log"; exit 1; }
	@grep -q "^module $(DESIGN)" $(VIEWS_OUT)/$(DESIGN).v || { echo "views: the netlist has no module $(DESIGN)"; exit 1; }
	@if grep -qE '^ *(FILLER|DECAP|TAPCELL)[A-Za-z0-9_]* ' $(VIEWS_OUT)/$(DESIGN).v; then \
		echo "views: the netlist still holds physical-only cells"; exit 1; fi
	@awk '/^ *PIN / { pin = $$2 } /^ *END / && $$2 == pin { pin = "" } pin != "" && /LAYER M9/ { m9[pin] = 1 } \
		END { exit !(m9["VDD"] && m9["VSS"]) }' $(VIEWS_OUT)/$(DESIGN).lef || \
		{ echo "views: the LEF has no VDD and VSS pins on M9"; exit 1; }
	@echo "Netlist: $$(grep -cE '^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ ' $(VIEWS_OUT)/$(DESIGN).v) standard cells, LEF: $$(grep -c '^ *PIN ' $(VIEWS_OUT)/$(DESIGN).lef) pins with VDD and VSS on M9"

# Copy the one extraction under each corner's name
views-spef:
	@test -f $(VIEWS_SPEF) || { echo "views: $(VIEWS_SPEF) is missing"; exit 1; }
	@echo "Copying $(VIEWS_SPEF) for $(VIEWS_CORNERS)"
	@for corner in $(VIEWS_CORNERS); do cp $(VIEWS_SPEF) $(VIEWS_OUT)/$(DESIGN)_$$corner.spef || exit 1; done

# Write the functional constraints without driving cells
# write_timing_model adds the clock port's driving cell to every arc, so the
# models are written with ideal drivers. A continued set_driving_cell line
# would be cut in half by the deletion, so it stops the build.
views-model-sdc:
	@echo "Writing $(VIEWS_SCRATCH)/func_model.sdc without set_driving_cell"
	@if grep -qE 'set_driving_cell.*\\$$' constraints/func.sdc; then \
		echo "views: a set_driving_cell in constraints/func.sdc goes on to the next line"; exit 1; fi
	sed '/^[[:space:]]*set_driving_cell/d' constraints/func.sdc > $(VIEWS_SCRATCH)/func_model.sdc
	@if grep -n set_driving_cell $(VIEWS_SCRATCH)/func_model.sdc; then \
		echo "views: func_model.sdc still sets a driving cell"; exit 1; fi

# Write each corner's timing model in a session with that corner alone
$(addprefix views-liberty-,$(VIEWS_CORNERS)): views-liberty-%:
	@test "$(VIEWS_PARASITICS)" = global_routing -o -f $(VIEWS_SPEF) || { echo "views: $(VIEWS_SPEF) is missing"; exit 1; }
	@echo "Writing the $* timing model with $(if $(filter global_routing,$(VIEWS_PARASITICS)),global-route parasitics,$(VIEWS_SPEF))"
	@VIEWS_STEP=timing VIEWS_LIBS='$(VIEWS_LIBS_$*)' VIEWS_ODB=$(VIEWS_ODB) DESIGN_NAME=$(DESIGN) \
		VIEWS_PARASITICS=$(if $(filter global_routing,$(VIEWS_PARASITICS)),global_routing,$(VIEWS_SPEF)) \
		SET_RC_TCL='$(call views_setting,SET_RC_TCL)' VIEWS_SDC=$(VIEWS_SCRATCH)/func_model.sdc \
		SFB_CONSTRAINTS_DIR=$(CURDIR)/constraints \
		VIEWS_LIBRARY=$(DESIGN)_$* VIEWS_LIBERTY=$(VIEWS_OUT)/$(DESIGN)_$*.lib \
		$(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_SCRATCH)/liberty_$*.log 2>&1 || \
		{ tail -20 $(VIEWS_SCRATCH)/liberty_$*.log; echo "views: openroad failed, see $(VIEWS_SCRATCH)/liberty_$*.log"; exit 1; }
	@grep -q 'cell ("*$(DESIGN)"*)' $(VIEWS_OUT)/$(DESIGN)_$*.lib || { echo "views: $(DESIGN)_$*.lib has no cell $(DESIGN)"; exit 1; }
	@echo "Liberty $*: $$(grep -c 'timing()' $(VIEWS_OUT)/$(DESIGN)_$*.lib) arcs on $$(grep -c '^ *pin(' $(VIEWS_OUT)/$(DESIGN)_$*.lib) pins"

# Copy the constraints by mode
views-sdc:
	@echo "Copying the func and shift constraints"
	cp constraints/func.sdc $(VIEWS_OUT)/$(DESIGN)_func.sdc
	cp constraints/shift.sdc $(VIEWS_OUT)/$(DESIGN)_shift.sdc

# List every view with its corner or mode and its source
VIEWS_LIBERTY_NOTE = $(if $(filter global_routing,$(VIEWS_PARASITICS)),global-route parasitics (trial only),parasitics from $(notdir $(VIEWS_SPEF)))

views-manifest:
	@echo "Writing $(VIEWS_OUT)/manifest.txt"
	@{ echo "$(DESIGN) hand-off views, $(VIEWS_NAME), written by make"; echo; \
		printf '%-22s %-62s %-7s %s\n' File View Corner Source; \
		printf '%-22s %-62s %-7s %s\n' '' '' 'or mode' database; \
		for file in $(VIEWS_OUT)/*; do \
			name=$$(basename $$file); \
			tag=$$(echo $$name | sed -E 's/^$(DESIGN)_?([a-z]*)\..*/\1/'); \
			corner=$$(echo $$tag | tr a-z A-Z); \
			case $$name in \
			manifest.txt) continue ;; \
			*.gds) view="layout, copied from 6_final.gds"; corner=all; source=$(VIEWS_RESULTS)/6_final.gds ;; \
			*.v) view="netlist without fill, tap and decap cells"; corner=all; source=$(VIEWS_ODB) ;; \
			*.lef) view="abstract LEF with the signal pins and VDD and VSS on M9"; corner=all; source=$(VIEWS_ODB) ;; \
			*.lib) view="timing model, func mode, $(VIEWS_LIBERTY_NOTE)"; source=$(VIEWS_ODB) ;; \
			*.spef) view="parasitics, one extraction copied for SS, TT and FF"; source=$(if $(VIEWS_EXTRACT),$(VIEWS_ODB),$(VIEWS_SPEF)) ;; \
			*_func.sdc|*_shift.sdc) view="constraints, copied from constraints/$$tag.sdc"; corner=$$tag; source="no database" ;; \
			*) echo "views: $$name has no manifest entry" >&2; exit 1 ;; \
			esac; \
			printf '%-22s %-62s %-7s %s\n' "$$name" "$$view" "$$corner" "$$source"; \
		done; } > $(VIEWS_OUT)/manifest.txt
	@cat $(VIEWS_OUT)/manifest.txt

# Try the views on a global-route database
# It has no detailed routes, so the timing models take global-route
# parasitics and no GDS or SPEF is written. The test fails unless one
# output's clock-to-output differs between SS and FF.
VIEWS_TEST_ODB ?= $(FLOW_RESULT)/5_1_grt.odb
VIEWS_TEST_PIN ?= d2d_tx_valid

views-grt-test:
	@test -f $(VIEWS_TEST_ODB) || { echo "views: $(VIEWS_TEST_ODB) is missing"; exit 1; }
	@echo "Copying $(VIEWS_TEST_ODB) to $(VIEWS_WORK)/grt-input"
	mkdir -p $(VIEWS_WORK)/grt-input
	cp $(VIEWS_TEST_ODB) $(VIEWS_WORK)/grt-input/5_1_grt.odb
	@$(MAKE) --no-print-directory views-revision VIEWS_NAME=grt-test VIEWS_RESULTS=$(VIEWS_WORK)/grt-input \
		VIEWS_ODB=$(VIEWS_WORK)/grt-input/5_1_grt.odb VIEWS_PARASITICS=global_routing \
		VIEWS_PARTS="physical model-sdc $(addprefix liberty-,$(VIEWS_CORNERS)) sdc manifest"
	@for corner in $(VIEWS_CORNERS); do \
		delay=$$(awk -v pin='pin("$(VIEWS_TEST_PIN)")' 'index($$0, pin) { found = 1; next } found && /^ *pin\(/ { exit } \
			found && /cell_rise/ { rise = 1 } rise && /values/ { print; exit }' $(VIEWS_DIR)/grt-test/$(DESIGN)_$$corner.lib); \
		echo "$(VIEWS_TEST_PIN) clock to output rise at $$corner: $$delay"; \
		echo "$$delay" > $(VIEWS_WORK)/grt-test/rise_$$corner.txt; \
	done
	@test -s $(VIEWS_WORK)/grt-test/rise_ss.txt -a -s $(VIEWS_WORK)/grt-test/rise_ff.txt || \
		{ echo "views: no clock to output arc on $(VIEWS_TEST_PIN)"; exit 1; }
	@if cmp -s $(VIEWS_WORK)/grt-test/rise_ss.txt $(VIEWS_WORK)/grt-test/rise_ff.txt; then \
		echo "FAIL views: $(VIEWS_TEST_PIN) has the same delay at SS and FF"; exit 1; fi
	@echo "PASS views: $(VIEWS_TEST_PIN) differs between SS and FF"
