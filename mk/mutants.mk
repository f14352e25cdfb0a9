# Mutant equivalence proofs

MUTANT_BUILD   := $(BUILD)/mutants
MUTANT_PROOFS  := 6 18 104
MUTANT_FAULTS  := fault6 fault18
PROOF_SECONDS  ?= 600

.PHONY: mutant-proofs mutant-proofs-fault

# Prove each surviving mutant equal to the RTL, one line per mutant
mutant-proofs:
	@mkdir -p $(MUTANT_BUILD)
	@for mutant in $(MUTANT_PROOFS); do \
		PROOF_SECONDS=$(PROOF_SECONDS) tests/mutants/prove.sh $$mutant $(MUTANT_BUILD)/$$mutant \
			> $(MUTANT_BUILD)/$$mutant.log 2>&1; \
		grep "^mutant $$mutant:" $(MUTANT_BUILD)/$$mutant.log || echo "mutant $$mutant: UNDECIDED, the proof stopped, see $(MUTANT_BUILD)/$$mutant.log"; \
	done | tee $(MUTANT_BUILD)/summary.txt
	@proved=$$(grep -c ": PROVED" $(MUTANT_BUILD)/summary.txt); \
	echo "Mutant proofs: $$proved of $(words $(MUTANT_PROOFS)) proved"; \
	test $$proved -eq $(words $(MUTANT_PROOFS))

# Show that the same proof fails on mutants that change an output
mutant-proofs-fault:
	@mkdir -p $(MUTANT_BUILD)
	@for mutant in $(MUTANT_FAULTS); do \
		PROOF_SECONDS=$(PROOF_SECONDS) tests/mutants/prove.sh $$mutant $(MUTANT_BUILD)/$$mutant \
			> $(MUTANT_BUILD)/$$mutant.log 2>&1; \
		grep "^mutant $$mutant:" $(MUTANT_BUILD)/$$mutant.log || echo "mutant $$mutant: UNDECIDED, the proof stopped, see $(MUTANT_BUILD)/$$mutant.log"; \
	done | tee $(MUTANT_BUILD)/fault_summary.txt
	@failed=$$(grep -c ": FAILED" $(MUTANT_BUILD)/fault_summary.txt); \
	echo "Visible mutants: $$failed of $(words $(MUTANT_FAULTS)) found by the proof"; \
	test $$failed -eq $(words $(MUTANT_FAULTS))
