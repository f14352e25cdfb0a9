# Protocol models

MODEL_DIR     := model/murphi
MODEL_OUT     := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODELS        := sfb_link sfb_ingress sfb_classes
RUMUR_FLAGS   := --deadlock-detection stuck --threads $(MODEL_THREADS)
MODEL_CFLAGS  := -O2 -mcx16 -pthread

# Planted faults that each model must report
FAULTS_sfb_link    := 1 2 3
FAULTS_sfb_ingress := 1 2 3 4 5 6 7 8
FAULTS_sfb_classes := 1 2 3 4 5 6 7 8 9 10 11

.PHONY: model model-faults model-tools

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install it with apt-get install rumur"; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler (cc) found"; exit 1; }
	@mkdir -p $(MODEL_OUT)

# Check every model and fail on an error or a run past the time limit
model: model-tools
	@for name in $(MODELS); do \
	  echo "model: checking $$name"; \
	  rumur -q $(RUMUR_FLAGS) -o $(MODEL_OUT)/$$name.c $(MODEL_DIR)/$$name.m || exit 1; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_OUT)/$$name $(MODEL_OUT)/$$name.c || exit 1; \
	  timeout $(MODEL_SECONDS) $(MODEL_OUT)/$$name > $(MODEL_OUT)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model: $$name FAIL, ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	  grep -q "No error found" $(MODEL_OUT)/$$name.log && [ $$status -eq 0 ] || \
	    { grep -A2 "error trace for" $(MODEL_OUT)/$$name.log; echo "model: $$name FAIL, see $(MODEL_OUT)/$$name.log"; exit 1; }; \
	  echo "model: $$name pass, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_OUT)/$$name.log)"; \
	done

# Set FAULT in a build copy of each model and require the checker to report it
model-faults: model-tools
	@set -e; for pair in $(foreach name,$(MODELS),$(foreach fault,$(FAULTS_$(name)),$(name):$(fault))); do \
	  name=$${pair%%:*}; fault=$${pair##*:}; copy=$(MODEL_OUT)/$${name}_fault$$fault; \
	  echo "model-faults: $$name with FAULT $$fault"; \
	  grep -q '^  FAULT: 0;' $(MODEL_DIR)/$$name.m || { echo "model-faults: no FAULT constant in $$name"; exit 1; }; \
	  sed 's/^  FAULT: 0;/  FAULT: '$$fault';/' $(MODEL_DIR)/$$name.m > $$copy.m; \
	  rumur -q $(RUMUR_FLAGS) -o $$copy.c $$copy.m; \
	  cc $(MODEL_CFLAGS) -o $$copy $$copy.c; \
	  status=0; timeout $(MODEL_SECONDS) $$copy > $$copy.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model-faults: $$name FAULT $$fault FAIL, ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	  if grep -q "error trace for" $$copy.log; then \
	    echo "model-faults: $$name FAULT $$fault found,$$(grep -A2 'error trace for' $$copy.log | tail -1)"; \
	  else \
	    echo "model-faults: $$name FAULT $$fault FAIL, not found"; exit 1; \
	  fi; \
	done

# Build the final revision's reference model with its own cases, each bad case expected to fail
REF_CHECK_OUT := $(BUILD)/model_check

.PHONY: model-ref-check
model-ref-check:
	@command -v verilator >/dev/null || { echo "model-ref-check: verilator not found"; exit 1; }
	@mkdir -p $(REF_CHECK_OUT)
	@echo "model-ref-check: building sfb_ref_final_check"
	@verilator --binary -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -j 2 --Mdir $(REF_CHECK_OUT) \
		--top-module sfb_ref_final_check model/sfb_ref.sv model/sfb_ref_final.sv \
		tests/model/sfb_ref_final_check.sv > $(REF_CHECK_OUT)/build.log 2>&1 || \
		{ tail -20 $(REF_CHECK_OUT)/build.log; exit 1; }
	@$(REF_CHECK_OUT)/Vsfb_ref_final_check | grep -v '^- ' | tee $(REF_CHECK_OUT)/run.log
	@grep -q "MODEL CHECK PASS" $(REF_CHECK_OUT)/run.log
