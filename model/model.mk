# PROTOCOL MODELS
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_NAMES := handle_life refcount_pipe
MODEL_BINARIES := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))

.PHONY: model model-throughput

model: $(MODEL_BINARIES)
	@for verifier in $(MODEL_BINARIES); do \
	  echo "== $$verifier"; \
	  $$verifier --counterexample-trace diff > $$verifier.log 2>&1; \
	  status=$$?; \
	  grep -v "^[[:space:]]*thread" $$verifier.log | grep -v "^[[:space:]]*$$" | tail -n 40; \
	  test $$status -eq 0 || exit 1; \
	done

model-throughput:
	python3 model/pktbuf_model.py --check

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: model/murphi/%.m | $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

# never -march=native here, the compiler miscompiles under it on some hosts
$(MODEL_BINARIES): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread
