# ==============================================================================
# model.mk
# Protocol model checks and reference model tests
# ==============================================================================

RUMUR         ?= rumur
MODEL_SOURCE  ?= model
MODEL_BUILD   ?= build/model
MODEL_LIMIT   ?= 300
MODEL_THREADS ?= 2
MURPHI_MODELS ?= tag_protocol tag_pipeline

MODEL_CHECKERS := $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.checker)

.PHONY: model model-test model-cases
.SECONDARY: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.c)

# ------------------------------------------------------------------------------
# Murphi models
# ------------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@command -v $(RUMUR) >/dev/null 2>&1 || \
	  { echo "model: $(RUMUR) not found (Debian package rumur)" >&2; exit 1; }
	@mkdir -p $(@D)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The checkers print a progress line every 10,000 states, so the full output
# goes to the log and only the verdict, state count and covers are shown.
model: $(MODEL_CHECKERS)
	@for name in $(MURPHI_MODELS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model: checking $$name"; \
	  status=0; \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name.checker > $$log 2>&1 || status=$$?; \
	  grep -E '^[[:space:]]*(cover |[0-9]+ states)' $$log; \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name ran past $(MODEL_LIMIT) s" >&2; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    grep -v 'states explored\|liveness constraints' $$log | head -60 >&2; \
	    echo "model: $$name failed (exit $$status), full output in $$log" >&2; exit 1; \
	  fi; \
	  echo "model: $$name passed"; \
	done

# ------------------------------------------------------------------------------
# Reference model
# ------------------------------------------------------------------------------

model-test:
	python3 -m pytest -q model/test_nutria_mee_model.py

model-cases:
	python3 model/gen_cases.py
