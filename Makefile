# ------------------------------------------------------------------------------
#  Makefile                                  Nutria-MEE build and check entry
# ------------------------------------------------------------------------------

SHELL   := /bin/bash
BUILD   ?= build
SIGNOFF ?= signoff
JOBS    ?= 4

LEVELS  := mee_partition nutria_mee

.PHONY: all test check-units check-function check-flow lock function unit xreset model model-test early flow-ci \
        signoff clean

all: test

# ------------------------------------------------------------------------------
#  Continuous integration set
# ------------------------------------------------------------------------------

test:
	$(MAKE) --no-print-directory lock
	$(MAKE) --no-print-directory -j 3 --output-sync=recurse check-units check-function check-flow

check-units: unit model-test xreset

check-function: function

check-flow: flow-ci
	$(MAKE) --no-print-directory early

lock:
	$(SIGNOFF) lock

# Both levels share the top-level bench, so each run covers its own modules.
function:
	@set -e; for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,mutants,coverage -j $(JOBS) \
	    --out $(BUILD)/signoff/$$level.function; \
	done

unit:
	bash tb/unit/run_all.sh $(BUILD)/unit

xreset:
	bash scripts/check_x_after_reset.sh $(BUILD)/x_reset

early: partition-abstract-early $(BUILD)/mee_partition/3_global_place.odb $(BUILD)/nutria_mee/1_synth.v
	$(SIGNOFF) run signoff/mee_partition.toml --early $(BUILD)/mee_partition/3_global_place.odb \
	  -j $(JOBS) --out $(BUILD)/signoff/mee_partition.early
	$(SIGNOFF) run signoff/nutria_mee.toml --early $(BUILD)/nutria_mee/1_synth.v \
	  -D partition_views=$(BUILD)/mee_partition/abstract_early -j $(JOBS) --out $(BUILD)/signoff/nutria_mee.early

# ------------------------------------------------------------------------------
#  Whole sign-off
# ------------------------------------------------------------------------------
# Both levels to GDS, the sign-off command on each with every check, then
# timing across the hierarchy and the project's own checks on the final
# databases; then revision A1 of both levels, its sign-off, the spare cell
# count of each patch and the layout XOR of each level against A0. It takes
# hours and runs outside CI. Every step runs, and the target fails if one of
# them fails.
signoff: partition-abstract top-final partition-a1-abstract top-a1
	status=0; \
	$(SIGNOFF) run signoff/mee_partition.toml -j $(JOBS) --record \
	  --out $(BUILD)/signoff/mee_partition || status=1; \
	$(SIGNOFF) run signoff/nutria_mee.toml -D partition_views=$(BUILD)/mee_partition/abstract -j $(JOBS) --record \
	  --out $(BUILD)/signoff/nutria_mee || status=1; \
	bash scripts/flat_timing.sh $(BUILD) $(BUILD)/checks/flat_timing || status=1; \
	$(MAKE) --no-print-directory own-checks LEVEL=mee_partition ODB=$(BUILD)/mee_partition/6_final.odb || status=1; \
	$(MAKE) --no-print-directory own-checks LEVEL=nutria_mee ODB=$(BUILD)/nutria_mee/6_final.odb \
	  PARTITION_ODB=$(BUILD)/mee_partition/6_final.odb || status=1; \
	for level in $(LEVELS); do \
	  python3 scripts/check_floorplan.py --level $$level --odb $(BUILD)/$$level/6_final.odb \
	    --placed-odb $(BUILD)/$$level/3_place.odb \
	    --vars $(BUILD)/$$level/orfs/objects/asap7/$$level/base/vars.tcl || status=1; \
	done; \
	bash scripts/check_x_after_reset.sh $(BUILD)/x_reset || status=1; \
	$(SIGNOFF) run signoff/mee_partition_a1.toml -j $(JOBS) --record \
	  --out $(BUILD)/signoff/mee_partition_a1 || status=1; \
	$(SIGNOFF) run signoff/nutria_mee_a1.toml -j $(JOBS) --record \
	  --out $(BUILD)/signoff/nutria_mee_a1 || status=1; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory check-a1-gates PATCH_REPORT=$(BUILD)/$${level}_a1/patch/a1_patch.txt || status=1; \
	  $(MAKE) --no-print-directory layout-xor LEVEL=$$level A0=$(BUILD)/$$level/6_final.gds \
	    A1=$(BUILD)/$${level}_a1/6_final.gds OUT=$(BUILD)/xor/$$level.rpt || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/*

-include flow/flow.mk
-include model/model.mk
-include formal/formal.mk
-include scripts/checks.mk
-include scripts/handoff.mk
-include flow/a1.mk
