# Protocol models, run outside CI

MODEL_DIR     := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_SECONDS := 300
MODELS        := csr_handshake bank_pipeline
MODEL_CASES   := $(sort $(wildcard tests/cases/model_*.patch))

.PHONY: model model-cases
model: $(MODELS:%=$(MODEL_DIR)/%.pass) model-cases

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A model that runs past five minutes has to be cut down, so the time-out fails the run.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	@rm -f $@
	@timeout $(MODEL_SECONDS) $< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	  tail -n 4 $(MODEL_DIR)/$*.log; \
	  if [ $$status -eq 124 ]; then echo "$*: over $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	    echo "$*: FAILED, trace in $(MODEL_DIR)/$*.log"; exit 1; fi
	@touch $@

# Every case must fail with its own message. One thread keeps the search order,
# and so the first error found, the same from run to run.
model-cases:
	@mkdir -p $(MODEL_DIR)/cases
	@for patch in $(MODEL_CASES); do \
	  model/check_case.sh $$patch $(MODEL_DIR)/cases 1 $(MODEL_SECONDS) || exit 1; \
	done
