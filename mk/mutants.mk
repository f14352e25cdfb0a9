# Mutant equivalence proofs

MUTANT_BUILD   := $(BUILD)/mutants
MUTANT_PROOFS  := 6 19 104
MUTANT_FAULTS  := fault6 fault19
PROOF_SECONDS  ?= 600

# Final revision survivors, by the numbers of its own draw, proved on the patched units
FINAL_MUTANT_BUILD  := $(BUILD)/final/mutants
FINAL_MUTANT_PROOFS := final6 final17 final105
FINAL_MUTANT_FAULTS := finalfault17

.PHONY: mutant-proofs mutant-proofs-fault mutant-proofs-final mutant-proofs-final-fault

# Run the proofs of a list of mutants on one source tree, one line per mutant
# Arguments: mutants, sources, work folder, summary file
define run_mutant_proofs
	@mkdir -p $(3)
	@for mutant in $(1); do \
		PROOF_SECONDS=$(PROOF_SECONDS) tests/mutants/prove.sh $$mutant $(3)/$$mutant $(2) \
			> $(3)/$$mutant.log 2>&1; \
		grep "^mutant $$mutant:" $(3)/$$mutant.log || echo "mutant $$mutant: UNDECIDED, the proof stopped, see $(3)/$$mutant.log"; \
	done | tee $(3)/$(4)
endef

# Prove each surviving mutant equal to the RTL
mutant-proofs:
	$(call run_mutant_proofs,$(MUTANT_PROOFS),.,$(MUTANT_BUILD),summary.txt)
	@proved=$$(grep -c ": PROVED" $(MUTANT_BUILD)/summary.txt); \
	echo "Mutant proofs: $$proved of $(words $(MUTANT_PROOFS)) proved"; \
	test $$proved -eq $(words $(MUTANT_PROOFS))

# Show that the same proof fails on mutants that change an output
mutant-proofs-fault:
	$(call run_mutant_proofs,$(MUTANT_FAULTS),.,$(MUTANT_BUILD),fault_summary.txt)
	@failed=$$(grep -c ": FAILED" $(MUTANT_BUILD)/fault_summary.txt); \
	echo "Visible mutants: $$failed of $(words $(MUTANT_FAULTS)) found by the proof"; \
	test $$failed -eq $(words $(MUTANT_FAULTS))

# Prove the final revision's survivors on the patched sources
mutant-proofs-final:
	@test -f $(FINAL_SRC)/design.json || { echo "$(FINAL_SRC)/design.json is missing: run make final-sources first"; exit 1; }
	$(call run_mutant_proofs,$(FINAL_MUTANT_PROOFS),$(FINAL_SRC),$(FINAL_MUTANT_BUILD),summary.txt)
	@proved=$$(grep -c ": PROVED" $(FINAL_MUTANT_BUILD)/summary.txt); \
	echo "Final revision mutant proofs: $$proved of $(words $(FINAL_MUTANT_PROOFS)) proved"; \
	test $$proved -eq $(words $(FINAL_MUTANT_PROOFS))

# Show that the proof finds a visible mutant of the patched ingress
mutant-proofs-final-fault:
	@test -f $(FINAL_SRC)/design.json || { echo "$(FINAL_SRC)/design.json is missing: run make final-sources first"; exit 1; }
	$(call run_mutant_proofs,$(FINAL_MUTANT_FAULTS),$(FINAL_SRC),$(FINAL_MUTANT_BUILD),fault_summary.txt)
	@failed=$$(grep -c ": FAILED" $(FINAL_MUTANT_BUILD)/fault_summary.txt); \
	echo "Final revision visible mutants: $$failed of $(words $(FINAL_MUTANT_FAULTS)) found by the proof"; \
	test $$failed -eq $(words $(FINAL_MUTANT_FAULTS))
