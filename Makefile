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
# hours and runs outside CI. Each level is built by a make of its own, and
# its checks run once it is built, so that a level which fails to build
# stops only its own checks and those of the levels built on it (the top on
# the partition, A1 on A0). Every step runs, and the target fails if one of
# them fails or a level does not build.
signoff:
	status=0; partition=0; top=0; \
	if $(MAKE) --no-print-directory partition-abstract; then partition=1; \
	else echo "signoff: mee_partition not built"; status=1; fi; \
	if [ $$partition = 1 ]; then \
	  $(SIGNOFF) run signoff/mee_partition.toml -j $(JOBS) --record \
	    --out $(BUILD)/signoff/mee_partition || status=1; \
	  $(MAKE) --no-print-directory own-checks LEVEL=mee_partition ODB=$(BUILD)/mee_partition/6_final.odb || status=1; \
	  $(call floorplan_check,mee_partition) || status=1; \
	  if $(MAKE) --no-print-directory top-final; then top=1; \
	  else echo "signoff: nutria_mee not built"; status=1; fi; \
	fi; \
	if [ $$top = 1 ]; then \
	  $(SIGNOFF) run signoff/nutria_mee.toml -D partition_views=$(BUILD)/mee_partition/abstract -j $(JOBS) --record \
	    --out $(BUILD)/signoff/nutria_mee || status=1; \
	  bash scripts/flat_timing.sh $(BUILD) $(BUILD)/checks/flat_timing || status=1; \
	  $(MAKE) --no-print-directory own-checks LEVEL=nutria_mee ODB=$(BUILD)/nutria_mee/6_final.odb \
	    PARTITION_ODB=$(BUILD)/mee_partition/6_final.odb || status=1; \
	  $(call floorplan_check,nutria_mee) || status=1; \
	fi; \
	bash scripts/check_x_after_reset.sh $(BUILD)/x_reset || status=1; \
	if [ $$partition = 1 ]; then \
	  if $(MAKE) --no-print-directory partition-a1-abstract; then \
	    $(SIGNOFF) run signoff/mee_partition_a1.toml -j $(JOBS) --record \
	      --out $(BUILD)/signoff/mee_partition_a1 || status=1; \
	    $(call a1_checks,mee_partition) || status=1; \
	  else echo "signoff: mee_partition_a1 not built"; status=1; fi; \
	fi; \
	if [ $$top = 1 ]; then \
	  if $(MAKE) --no-print-directory top-a1; then \
	    $(SIGNOFF) run signoff/nutria_mee_a1.toml -j $(JOBS) --record \
	      --out $(BUILD)/signoff/nutria_mee_a1 || status=1; \
	    $(call a1_checks,nutria_mee) || status=1; \
	  else echo "signoff: nutria_mee_a1 not built"; status=1; fi; \
	fi; \
	exit $$status

floorplan_check = python3 scripts/check_floorplan.py --level $(1) --odb $(BUILD)/$(1)/6_final.odb \
	    --placed-odb $(BUILD)/$(1)/3_place.odb --vars $(BUILD)/$(1)/orfs/objects/asap7/$(1)/base/vars.tcl
a1_checks = { status_a1=0; \
	    $(MAKE) --no-print-directory check-a1-gates PATCH_REPORT=$(BUILD)/$(1)_a1/patch/a1_patch.txt || status_a1=1; \
	    $(MAKE) --no-print-directory layout-xor LEVEL=$(1) A0=$(BUILD)/$(1)/6_final.gds \
	      A1=$(BUILD)/$(1)_a1/6_final.gds OUT=$(BUILD)/xor/$(1).rpt || status_a1=1; \
	    [ $$status_a1 = 0 ]; }

clean:
	rm -rf $(BUILD)/*

-include flow/flow.mk
-include model/model.mk
-include formal/formal.mk
-include scripts/checks.mk
-include scripts/handoff.mk
-include flow/a1.mk
