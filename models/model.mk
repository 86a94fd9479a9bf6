# MODEL CHECKING
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS = -O2 -mcx16
MODEL_THREADS = 2
MODEL_DIR = build/model
MODELS = replay_messages replay_pipeline

.PHONY: model model-tool

model: $(MODELS:%=$(MODEL_DIR)/%.log)
	@for name in $(MODELS); do \
	  grep -H "states, " $(MODEL_DIR)/$$name.log; \
	done

model-tool:
	@command -v $(RUMUR) > /dev/null || { \
	  echo "model: $(RUMUR) not found, install the Debian package rumur"; \
	  exit 1; \
	}

$(MODEL_DIR)/%.c: models/%.m | model-tool
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on an error and on a cover that is never hit.
# A failed run keeps its log under another name, so the next make runs again.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	@echo "model: running $*"
	@if ./$< > $@.running 2>&1; then \
	  mv $@.running $@; \
	else \
	  mv $@.running $(MODEL_DIR)/$*.failed.log; \
	  grep -v "states explored\|liveness constraints proved" $(MODEL_DIR)/$*.failed.log | tail -40; \
	  echo "model: $* failed, log in $(MODEL_DIR)/$*.failed.log"; \
	  exit 1; \
	fi
