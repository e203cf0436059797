# ==============================================================================
# formal.mk
# Formal proofs on the RTL's own modules, and their broken copies
# ==============================================================================

SBY           ?= sby
# Patched copies stand under build/formal, as named in the proof files
FORMAL_BUILD  := build/formal
FORMAL_LIMIT  ?= 3600

# Proofs as file:task. Every task must pass. The induction proofs check a
# base from power-up and one step from any state that meets the invariant.
FORMAL_PROOFS ?= tag_retry:proof \
                 write_lines:base write_lines:step \
                 late_select:proof

# Copies that a proof compares with the RTL, as name:patch
FORMAL_COPIES ?= dispatch_before:formal/variants/dispatch_before.patch

# Broken copies as file:task:patch. Each task must fail, and a pass, an
# undecided result or an error fails the target.
FORMAL_FAULTS ?= tag_retry:stale_retry:formal/faults/stale_retry.patch \
                 tag_retry:fill_id:formal/faults/fill_id.patch \
                 write_lines:intake_ready:formal/faults/intake_ready.patch \
                 late_select:late_ready:formal/faults/late_ready.patch

.PHONY: formal

formal:
	@command -v $(SBY) >/dev/null 2>&1 || { echo "formal: $(SBY) not found" >&2; exit 1; }
	@mkdir -p $(FORMAL_BUILD)
	@set -e; for copy in $(FORMAL_COPIES); do \
	  name=$${copy%%:*}; patch=$${copy#*:}; \
	  rm -rf $(FORMAL_BUILD)/$$name; mkdir -p $(FORMAL_BUILD)/$$name; \
	  cp -r rtl $(FORMAL_BUILD)/$$name/; \
	  patch -s -p1 -d $(FORMAL_BUILD)/$$name < $$patch; \
	done
	@set -e; for item in $(FORMAL_PROOFS); do \
	  proof=$${item%%:*}; task=$${item#*:}; \
	  dir=$(FORMAL_BUILD)/$$proof.$$task; \
	  (cd formal && timeout $(FORMAL_LIMIT) $(SBY) -f -d ../$$dir $$proof.sby $$task) > $$dir.log 2>&1 || true; \
	  verdict=$$(cat $$dir/status 2>/dev/null | cut -d' ' -f1); \
	  echo "formal: $$proof $$task ($${verdict:-no verdict})"; \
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
