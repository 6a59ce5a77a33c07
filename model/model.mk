# =============================================================================
# model.mk : protocol model checks and reference model tests
# =============================================================================

MODEL_SRC     ?= model
MODEL_OUT     ?= build/model
MODEL_LIMIT   ?= 300
MODEL_THREADS ?= 2
MODELS        := replace bank_pipe

.PHONY: model model-test $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

model-test:
	python3 $(MODEL_SRC)/test_model.py

# A verifier that runs past MODEL_LIMIT seconds is killed and fails.
$(addprefix model-,$(MODELS)): model-%: $(MODEL_SRC)/%.m
	command -v rumur >/dev/null || apt-get install -y rumur
	mkdir -p $(MODEL_OUT)/$*
	rumur --threads $(MODEL_THREADS) --output $(MODEL_OUT)/$*/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_OUT)/$*/$* $(MODEL_OUT)/$*/$*.c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_OUT)/$*/$* > $(MODEL_OUT)/$*/run.log 2>&1 \
	  || { grep -v 'explored in\|liveness constraints proved' $(MODEL_OUT)/$*/run.log | tail -60; \
	       echo "$*: FAILED"; exit 1; }
	grep -q 'No error found' $(MODEL_OUT)/$*/run.log
	@grep -E 'states, .* rules fired' $(MODEL_OUT)/$*/run.log | sed 's/^[[:space:]]*/$*: /'
