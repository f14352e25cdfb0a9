# Final revision

FINAL_BUILD := $(BUILD)/final
FINAL_SRC   := $(FINAL_BUILD)/src
FINAL_EDIT  := $(FINAL_BUILD)/edit

# The RTL patch goes first and the testbench patch second, because the bench
# patch is written against the frozen testbench alone.
FINAL_PATCHES := $(wildcard eco/rtl.patch) $(wildcard eco/tb.patch) \
                 $(sort $(filter-out eco/rtl.patch eco/tb.patch,$(wildcard eco/*.patch)))

.PHONY: final-sources final-edit final-rtl-patch final-synth

# Copy the frozen sources and apply the patches
# A hunk whose context lines differ fails here (no fuzz), so that a patch never
# lands on sources that have changed under it. A hunk that only moved is applied
# at its offset.
final-sources:
	@echo "Copying the frozen sources to $(FINAL_SRC)"
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)
	cp -r rtl tb model design.json $(FINAL_SRC)/
	@for patch_file in $(FINAL_PATCHES); do \
		echo "Applying $$patch_file"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(FINAL_SRC) < $$patch_file || \
			{ echo "final-sources: $$patch_file does not apply"; exit 1; }; \
	done
	@echo "Writing $(FINAL_SRC)/design.json"
	jq --arg src $(FINAL_SRC)/ --rawfile runs eco/final_runs.txt -f eco/design_final.jq design.json > $(FINAL_SRC)/design.json

# Start an editable copy of the frozen RTL with the RTL patch applied
final-edit:
	@test ! -e $(FINAL_EDIT) || { echo "$(FINAL_EDIT) exists: remove it or run make final-rtl-patch"; exit 1; }
	mkdir -p $(FINAL_EDIT)
	cp -r rtl $(FINAL_EDIT)/
	@if test -f eco/rtl.patch; then \
		echo "Applying eco/rtl.patch"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(FINAL_EDIT) < eco/rtl.patch || exit 1; \
	fi

# Write eco/rtl.patch from the edited copy
# diff exits with 1 when the trees differ, which is the normal case here.
final-rtl-patch:
	@test -d $(FINAL_EDIT)/rtl || { echo "$(FINAL_EDIT)/rtl is missing: run make final-edit first"; exit 1; }
	rm -rf $(FINAL_BUILD)/frozen
	mkdir -p $(FINAL_BUILD)/frozen
	cp -r rtl $(FINAL_BUILD)/frozen/
	@cd $(FINAL_BUILD) && { diff -ruN frozen/rtl edit/rtl > rtl.diff; test $$? -le 1; }
	@echo "Writing eco/rtl.patch"
	@mkdir -p eco
	@{ echo "Final revision RTL, written by make final-rtl-patch from an edited copy of rtl/."; \
		sed -E 's/^((\+\+\+|---) [^\t]*)\t.*/\1/' $(FINAL_BUILD)/rtl.diff; } > eco/rtl.patch
	@grep -c '^@@' eco/rtl.patch | sed 's/$$/ hunks/'

# Synthesize the final revision in a build folder of its own
FINAL_FLOW_BUILD := $(FINAL_BUILD)/$(DESIGN)
FINAL_RTL         = $(shell jq -r '.files[]' $(FINAL_SRC)/design.json 2>/dev/null)

FINAL_FLOW_ARGS = FLOW_BUILD=$(FINAL_FLOW_BUILD) \
	RTL_SOURCES="$(FINAL_SRC)/design.json $(FINAL_RTL)" \
	VERILOG_FILES="$(addprefix $(CURDIR)/,$(filter-out %/sfb_clock_gate.v,$(FINAL_RTL))) $(CURDIR)/flow/sfb_clock_gate.v"

# Run a flow stage of the final revision, in the base outline and with the base's scripts
FINAL_STAGES := final-synth final-floorplan final-place final-cts final-grt final-route final-eco final-gds final-report-timing
.PHONY: $(FINAL_STAGES) signoff-final signoff-final-run
$(FINAL_STAGES):
	@test -f $(FINAL_SRC)/design.json || { echo "$(FINAL_SRC)/design.json is missing: run make final-sources first"; exit 1; }
	$(MAKE) --no-print-directory $(patsubst final-%,%,$@) $(FINAL_FLOW_ARGS)

# Own checks of the final revision: its sources, its ID, and its utilization
# target of 49% grown by the 8% of added logic (specification, Final revision)
FINAL_CHECK_ARGS = XCHECK_DESIGN=$(FINAL_SRC)/design.json XCHECK_ID=5FB00200 SFB_UTILIZATION=0.53

# Sign off the final revision: sources, flow to GDS, the sign-off command and the own checks
signoff-final: final-sources
	@$(MAKE) --no-print-directory final-gds
	@$(MAKE) --no-print-directory signoff-final-run; status=$$?; \
	$(MAKE) --no-print-directory -k own-checks $(FINAL_FLOW_ARGS) $(FINAL_CHECK_ARGS) OWN_OUT=$(FINAL_BUILD)/own; own=$$?; \
	test $$status -eq 0 -a $$own -eq 0

signoff-final-run:
	signoff run signoff/$(DESIGN)_final.toml -D results=$(FINAL_FLOW_BUILD)/results -D base_results=$(SIGNOFF_RESULTS) \
		-j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN)_final
