# The fragment keeps the including makefile's default goal.
model_saved_goal := $(.DEFAULT_GOAL)

# MURPHI MODELS
MODEL_NAMES := update_protocol slot_pipeline
MODEL_DIR := $(BUILD)/model
MODEL_TIMEOUT := 300
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16 -std=c11 -pthread
MODEL_RUMUR_FLAGS := --colour off --deadlock-detection stuttering

.PHONY: model model-tools
.PRECIOUS: $(MODEL_DIR)/%.c

model-tools:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	@command -v $(MODEL_CC) >/dev/null 2>&1 || { echo "model: C compiler $(MODEL_CC) not found" >&2; exit 1; }
	@command -v timeout >/dev/null 2>&1 || { echo "model: timeout not found" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)

$(MODEL_DIR)/%.c: model/%.m | model-tools
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# Every model runs even when an earlier one fails, and each is stopped after
# five minutes because a longer run means the model must be cut down.
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.verifier)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name.verifier >$$log 2>&1; \
	  code=$$?; \
	  summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $$log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model $$name: PASS, $$summary"; \
	  elif [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, ran past $(MODEL_TIMEOUT) s (see $$log)"; \
	    status=1; \
	  else \
	    echo "model $$name: FAIL, exit $$code, $$summary (see $$log)"; \
	    grep -E 'Assertion failed|violated|not hit|deadlock|undefined value|out-of-range' $$log | sort -u | head -n 5; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

.DEFAULT_GOAL := $(model_saved_goal)
