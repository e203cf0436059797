# ==============================================================================
# checks.mk  the project's own checks on one level's database
# ==============================================================================
# make own-checks LEVEL=nutria_mee ODB=build/nutria_mee/4_cts.odb

LEVEL         ?= mee_partition
ODB           ?= $(BUILD)/$(LEVEL)/3_place.odb
LEVEL_VARS    ?= $(BUILD)/$(LEVEL)/orfs/objects/asap7/$(LEVEL)/base/vars.tcl
PARTITION_ODB ?= $(BUILD)/mee_partition/3_place.odb
CHECKS_OUT    ?= $(BUILD)/checks/$(LEVEL)

.PHONY: own-checks check-vt check-spares check-scan-shift check-clock-tree check-keepout-nets check-equiv \
        check-a1-gates layout-xor

# Every check runs, and the target fails if any of them does.
own-checks:
	$(MAKE) --no-print-directory -k check-vt check-spares check-scan-shift check-clock-tree \
	  $(if $(filter nutria_mee,$(LEVEL)),check-keepout-nets)

check-vt:
	python3 scripts/check_vt.py --odb $(ODB)

check-spares:
	python3 scripts/check_spares.py --odb $(ODB)

# At the top each partition is simulated as its chains, traced in its own
# database.
check-scan-shift:
	python3 scripts/check_scan_shift.py --odb $(ODB) --vars $(LEVEL_VARS) --out $(CHECKS_OUT)/scan_shift \
	  $(if $(filter nutria_mee,$(LEVEL)),--partition-odb $(PARTITION_ODB))

# Nets with pins on opposite sides of the monitor keep-out cross it on M6
# and above, or are routed round it within a quarter of their length.
check-keepout-nets:
	mkdir -p $(CHECKS_OUT)
	python3 scripts/check_keepout_nets.py --odb $(ODB) --report $(CHECKS_OUT)/keepout_nets.txt

# One corner a session, so that no view mixes the two.
check-clock-tree:
	mkdir -p $(CHECKS_OUT)
	status=0; for corner in slow fast; do \
	  ORFS_VARS=$(LEVEL_VARS) MODE_SDC=flow/sdc/$(LEVEL)_func.sdc INPUT=$(ODB) CORNERS=$$corner \
	    $(OPENROAD) scripts/check_clock_tree.tcl > $(CHECKS_OUT)/clock_tree_$$corner.log 2>&1 || status=1; \
	  grep -E "^($$corner |FAIL|check_clock_tree)" $(CHECKS_OUT)/clock_tree_$$corner.log \
	    || tail -20 $(CHECKS_OUT)/clock_tree_$$corner.log; \
	done; exit $$status

# Equivalence of a final netlist with a synthesized one, register by
# register, in functional mode.
# make check-equiv LEVEL=mee_partition FINAL=build/mee_partition_a1/6_final.v SYNTH=build/mee_partition_a1/1_synth.v
# Registers that the A1 patch renamed (a spare flop for a new register, an
# unnamed register of the new synthesis) are matched by the patch report
# beside the final netlist. At the top, the partition is a macro.
FINAL       ?= $(BUILD)/$(LEVEL)/6_final.v
SYNTH       ?= $(BUILD)/$(LEVEL)/1_synth.v
EQUIV_PATCH ?= $(dir $(FINAL))patch/a1_patch.txt
EQUIV_OUT   ?= $(CHECKS_OUT)/equiv

check-equiv:
	python3 scripts/check_equiv.py --final $(FINAL) --synth $(SYNTH) --top $(LEVEL) \
	  --liberty $(call a1_libs,$(LEVEL_VARS),WC_NLDM_LIB_FILES) \
	  --macro-liberty $(call a1_libs,$(LEVEL_VARS),ADDITIONAL_LIBS) \
	    $(if $(filter nutria_mee,$(LEVEL)),$(PARTITION)/abstract/mee_partition_slow.lib) \
	  --hold scan_en=0 --ignore-ports 'scan_out*' $(if $(wildcard $(EQUIV_PATCH)),--patch-report $(EQUIV_PATCH)) \
	  --out $(EQUIV_OUT)

# Spare cells of an A1 patch against the limit of the specification (under
# 30 gates a change), from the patch report's own count. A missing report
# or count fails.
# make check-a1-gates PATCH_REPORT=build/nutria_mee_a1/patch/a1_patch.txt
PATCH_REPORT ?= $(BUILD)/$(LEVEL)/patch/a1_patch.txt

check-a1-gates:
	@count=$$(sed -n 's/^patch: \([0-9][0-9]*\) spare cells,.*/\1/p' $(PATCH_REPORT)); \
	if [ -z "$$count" ]; then echo "check-a1-gates: FAIL no spare cell count in $(PATCH_REPORT)"; exit 1; fi; \
	if [ $$count -gt $(A1_MAX_GATES) ]; then echo "check-a1-gates: FAIL $$count spare cells, over $(A1_MAX_GATES)"; exit 1; fi; \
	echo "check-a1-gates: PASS $$count spare cells, at most $(A1_MAX_GATES)"

# Release step, outside CI.
# make layout-xor LEVEL=nutria_mee A0=a0/nutria_mee/6_final.gds A1=build/nutria_mee/6_final.gds
# The top's GDS carries the keep-out's placement blockage on 31/0, a number
# that the stream writer gives to the flow's unmapped PLACEMENT_BLK layer.
PYTHON_EXE ?= python3
A0         ?= $(BUILD)/a0/$(LEVEL)/6_final.gds
A1         ?= $(BUILD)/$(LEVEL)/6_final.gds
OUT        ?= $(BUILD)/xor/$(LEVEL).rpt

layout-xor:
	$(PYTHON_EXE) scripts/layout_xor.py --level $(LEVEL) --a0 $(A0) --a1 $(A1) --out $(OUT) --threads 2 \
	  $(if $(filter nutria_mee,$(LEVEL)),--extra-layer 31/0=PLACEMENT_BLK)
