# ==============================================================================
# formal.mk
# Formal proofs on the RTL's own modules, and their broken copies
# ==============================================================================

SBY           ?= sby
# The broken tasks read their patched copies under build/formal, as named in
# the proof files.
FORMAL_BUILD  := build/formal
FORMAL_LIMIT  ?= 1800
FORMAL_PROOFS ?= tag_retry

# Broken copies as proof:task:patch. Each task must fail, and a pass, an
# undecided result or an error fails the target.
FORMAL_FAULTS ?= tag_retry:stale_retry:formal/faults/stale_retry.patch \
                 tag_retry:fill_id:formal/faults/fill_id.patch

.PHONY: formal

formal:
	@command -v $(SBY) >/dev/null 2>&1 || { echo "formal: $(SBY) not found" >&2; exit 1; }
	@mkdir -p $(FORMAL_BUILD)
	@set -e; for proof in $(FORMAL_PROOFS); do \
	  dir=$(FORMAL_BUILD)/$$proof.proof; \
	  (cd formal && timeout $(FORMAL_LIMIT) $(SBY) -f -d ../$$dir $$proof.sby proof) > $$dir.log 2>&1 || true; \
	  verdict=$$(cat $$dir/status 2>/dev/null | cut -d' ' -f1); \
	  echo "formal: $$proof ($${verdict:-no verdict})"; \
	  [ "$$verdict" = PASS ] || { tail -n 20 $$dir.log; exit 1; }; \
	done
	@set -e; for fault in $(FORMAL_FAULTS); do \
	  proof=$${fault%%:*}; rest=$${fault#*:}; task=$${rest%%:*}; patch=$${rest#*:}; \
	  rm -rf $(FORMAL_BUILD)/$$task; mkdir -p $(FORMAL_BUILD)/$$task; \
	  cp -r rtl $(FORMAL_BUILD)/$$task/; \
	  patch -s -p1 -d $(FORMAL_BUILD)/$$task < $$patch; \
	  dir=$(FORMAL_BUILD)/$$proof.$$task; \
	  (cd formal && timeout $(FORMAL_LIMIT) $(SBY) -f -d ../$$dir $$proof.sby $$task) > $$dir.log 2>&1 || true; \
	  verdict=$$(cat $$dir/status 2>/dev/null | cut -d' ' -f1); \
	  echo "formal: $$proof on $$patch ($${verdict:-no verdict}, must fail)"; \
	  [ "$$verdict" = FAIL ] || { tail -n 20 $$dir.log; exit 1; }; \
	done
