# ==============================================================================
# a1.mk  revision A1, metal-only ECO of each level
# ==============================================================================
# A1 starts from A0's final database of each level. Its RTL is the A0 files
# with MEE_REVISION_A1 defined (A1_RTL names their folder), synthesized
# exactly as A0 is, and the difference between the two netlists is mapped
# onto A0's spare cells.

A1_RTL            ?= rtl
A1_DEFINES        := -DMEE_REVISION_A1
PARTITION_A1      := $(BUILD)/mee_partition_a1
TOP_A1            := $(BUILD)/nutria_mee_a1
A1_THREADS        := 3
PARTITION_A1_RTL  := $(sort $(wildcard $(A1_RTL)/common/*.sv $(A1_RTL)/partition/*.sv))
TOP_A1_RTL        := $(sort $(wildcard $(A1_RTL)/common/*.sv $(A1_RTL)/partition/*.sv $(A1_RTL)/top/*.sv))
A1_SCRIPTS        := flow/scripts/a1_patch.py flow/scripts/a1_eco.tcl flow/scripts/a1_route.py

# Synthesis runs in a work folder of its own, on the same settings as A0's.
orfs_a1 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(2)/orfs \
  NUM_CORES=$(A1_THREADS) DONT_USE_CELLS='$(DONT_USE)' BUILD=$(BUILD) \
  VERILOG_FILES='$(3)' VERILOG_DEFINES='$(A1_DEFINES)'

.PHONY: partition-a1-synth partition-a1 partition-a1-abstract top-a1-synth top-a1 a1

partition_a1_synth_key := $(call content_key,$(PARTITION_A1_RTL) flow/mee_partition/config.mk $(PARTITION_SDC),$(DONT_USE) $(A1_DEFINES))
top_a1_synth_key       := $(call content_key,$(TOP_A1_RTL) flow/nutria_mee/config.mk flow/scripts/synth_clock_gates.tcl $(TOP_SDC),$(DONT_USE) $(A1_DEFINES))

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------
$(PARTITION_A1)/stamps/synth.$(partition_a1_synth_key):
	rm -rf $(PARTITION_A1)/orfs $(PARTITION_A1)/stamps/synth.*
	mkdir -p $(PARTITION_A1)/logs $(PARTITION_A1)/stamps
	$(call orfs_a1,mee_partition,$(PARTITION_A1),$(PARTITION_A1_RTL)) synth vars > $(PARTITION_A1)/logs/synth.log 2>&1 \
	  || { tail -40 $(PARTITION_A1)/logs/synth.log; exit 1; }
	cp $(PARTITION_A1)/orfs/results/asap7/mee_partition/base/1_2_yosys.v $(PARTITION_A1)/1_synth.v
	grep -E "cells$$" $(PARTITION_A1)/orfs/reports/asap7/mee_partition/base/synth_stat.txt | tail -1
	touch $@

partition-a1-synth: $(PARTITION_A1)/stamps/synth.$(partition_a1_synth_key)

# The spare masters, as global_place.tcl makes them
A1_SPARES := nand=NAND2x1_ASAP7_75t_R,nor=NOR2x1_ASAP7_75t_R,aoi=AOI21x1_ASAP7_75t_R,xor=XOR2x1_ASAP7_75t_R,mux=AO22x1_ASAP7_75t_R,inv=INVx1_ASAP7_75t_R,buf=BUFx2_ASAP7_75t_R,flop=SDFHx1_ASAP7_75t_L
# Every change stays under 30 gates, flops included.
A1_MAX_GATES := 29
# The top's write rule takes 30 spare cells in every form that passes the
# bench (record top_a1_patch), one over the limit. Its patch is written all
# the same, so that A1 can be routed, signed off and compared with A0, and
# check-a1-gates fails on it, as the listed miss says.
TOP_A1_OVER_LIMIT := --build-over-limit
# Liberty lists from a level's ORFS variables, for the patch script. The
# top adds the partition's view to the macros (argument 5).
a1_libs = $(shell sed -n 's/^set env($(2)) "\(.*\)"/\1/p' $(1) | sed 's/\$$::env(FLOW_HOME)/$(subst /,\/,$(FLOW_HOME))/g; s/\$$::env(PLATFORM_DIR)/$(subst /,\/,$(FLOW_HOME))\/platforms\/asap7/g')

a1_patch = python3 flow/scripts/a1_patch.py --odb $(1) --netlist $(2) --a0-netlist $(dir $(1))1_synth.v --top $(3) \
  --liberty $(call a1_libs,$(4),WC_NLDM_LIB_FILES) --macro-liberty $(call a1_libs,$(4),ADDITIONAL_LIBS) $(5) \
  --spares $(A1_SPARES) --max-gates $(A1_MAX_GATES) --ignore-ports 'scan_out*' --hold scan_en=0 --out $(6) $(7)

a1_stage = openroad -no_init -no_splash -exit -threads $(A1_THREADS) $(1) > $(2) 2>&1 \
  || { tail -40 $(2); exit 1; }

# Only the changed nets are routed, every other wire held (a1_route.py).
a1_route = python3 flow/scripts/a1_route.py --odb $(1)/5_edit.odb --def $(1)/5_edit.def \
  --touched $(1)/reports/eco/touched_nets.txt --threads $(A1_THREADS) --reports $(1)/reports/route \
  --output $(1)/5_route.odb > $(1)/logs/route.log 2>&1 || { tail -40 $(1)/logs/route.log; exit 1; }

partition_a1_eco_key      := $(call content_key,$(A1_SCRIPTS) flow/scripts/read_libraries.tcl,$(partition_a1_synth_key) $(partition_final_key) $(A1_SPARES) $(A1_MAX_GATES))
partition_a1_final_key    := $(call content_key,flow/scripts/final.tcl flow/scripts/stream.tcl,$(partition_a1_eco_key))
partition_a1_abstract_key := $(call content_key,flow/scripts/abstract.tcl,$(partition_a1_final_key))

# The patch is derived and applied in one stage, since its spare choice
# reads the A0 database that it edits.
$(PARTITION_A1)/stamps/eco.$(partition_a1_eco_key): $(PARTITION_A1)/stamps/synth.$(partition_a1_synth_key) \
                                                    $(PARTITION)/stamps/final.$(partition_final_key)
	rm -rf $(PARTITION_A1)/stamps/eco.* $(PARTITION_A1)/patch
	$(call a1_patch,$(PARTITION)/6_final.odb,$(PARTITION_A1)/1_synth.v,mee_partition,$(PARTITION_VARS),,$(PARTITION_A1)/patch) \
	  > $(PARTITION_A1)/logs/patch.log 2>&1 || { cat $(PARTITION_A1)/logs/patch.log; exit 1; }
	cat $(PARTITION_A1)/patch/a1_patch.txt
	$(PARTITION_STAGE) INPUT=$(PARTITION)/6_final.odb OUTPUT=$(PARTITION_A1)/5_edit.odb \
	  EDITS=$(PARTITION_A1)/patch/a1_edits.tcl REPORTS=$(PARTITION_A1)/reports/eco \
	  $(call a1_stage,flow/scripts/a1_eco.tcl,$(PARTITION_A1)/logs/eco.log)
	ORFS_VARS=$(PARTITION_VARS) $(call a1_route,$(PARTITION_A1))
	cat $(PARTITION_A1)/reports/route/summary.txt
	touch $@

# The final stage and the stream are A0's own, on the rewired database.
$(PARTITION_A1)/stamps/final.$(partition_a1_final_key): $(PARTITION_A1)/stamps/eco.$(partition_a1_eco_key)
	rm -f $(PARTITION_A1)/stamps/final.* $(PARTITION_A1)/6_final.*
	$(PARTITION_STAGE) INPUT=$(PARTITION_A1)/5_route.odb OUTPUT=$(PARTITION_A1) REPORTS=$(PARTITION_A1)/reports/final \
	  $(call a1_stage,flow/scripts/final.tcl,$(PARTITION_A1)/logs/final.log)
	ORFS_VARS=$(PARTITION_VARS) INPUT=$(PARTITION_A1)/6_final.def OUTPUT=$(PARTITION_A1)/6_final.gds \
	  $(call a1_stage,flow/scripts/stream.tcl,$(PARTITION_A1)/logs/stream.log)
	cat $(PARTITION_A1)/reports/final/summary.txt
	touch $@

$(PARTITION_A1)/stamps/abstract.$(partition_a1_abstract_key): $(PARTITION_A1)/stamps/final.$(partition_a1_final_key)
	rm -f $(PARTITION_A1)/stamps/abstract.*
	mkdir -p $(PARTITION_A1)/abstract
	for corner in slow typical fast; do \
	  $(PARTITION_STAGE) CORNERS=$$corner INPUT=$(PARTITION_A1)/6_final.odb SPEF=$(PARTITION_A1)/6_final_$$corner.spef \
	    OUTPUT=$(PARTITION_A1)/abstract \
	    $(call a1_stage,flow/scripts/abstract.tcl,$(PARTITION_A1)/logs/abstract_$$corner.log); \
	done
	touch $@

partition-a1:          $(PARTITION_A1)/stamps/final.$(partition_a1_final_key)
partition-a1-abstract: $(PARTITION_A1)/stamps/abstract.$(partition_a1_abstract_key)

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
# The A1 top reads the A1 partition's views for its timing and joins its
# layout to the GDS. The partition's pins and outline are A0's.
TOP_A1_VIEWS := BLOCK_VIEWS=$(PARTITION_A1)/abstract

top_a1_eco_key   := $(call content_key,$(A1_SCRIPTS) flow/scripts/read_libraries.tcl,$(top_a1_synth_key) $(top_final_key) $(A1_SPARES) $(A1_MAX_GATES) $(TOP_A1_OVER_LIMIT))
top_a1_final_key := $(call content_key,flow/scripts/top_final.tcl flow/scripts/final.tcl flow/scripts/stream.tcl,$(top_a1_eco_key) $(partition_a1_abstract_key))

$(TOP_A1)/stamps/synth.$(top_a1_synth_key):
	rm -rf $(TOP_A1)/orfs $(TOP_A1)/stamps/synth.*
	mkdir -p $(TOP_A1)/logs $(TOP_A1)/stamps
	$(call orfs_a1,nutria_mee,$(TOP_A1),$(TOP_A1_RTL)) $(TOP_A1)/orfs/results/asap7/nutria_mee/base/1_2_yosys.v vars \
	  > $(TOP_A1)/logs/synth.log 2>&1 || { tail -40 $(TOP_A1)/logs/synth.log; exit 1; }
	cp $(TOP_A1)/orfs/results/asap7/nutria_mee/base/1_2_yosys.v $(TOP_A1)/1_synth.v
	grep -E "cells$$" $(TOP_A1)/orfs/reports/asap7/nutria_mee/base/synth_stat.txt | tail -1
	touch $@

$(TOP_A1)/stamps/eco.$(top_a1_eco_key): $(TOP_A1)/stamps/synth.$(top_a1_synth_key) $(TOP)/stamps/final.$(top_final_key)
	rm -rf $(TOP_A1)/stamps/eco.* $(TOP_A1)/patch
	$(call a1_patch,$(TOP)/6_final.odb,$(TOP_A1)/1_synth.v,nutria_mee,$(TOP_VARS),$(PARTITION)/abstract/mee_partition_slow.lib,$(TOP_A1)/patch,$(TOP_A1_OVER_LIMIT)) \
	  > $(TOP_A1)/logs/patch.log 2>&1 || { cat $(TOP_A1)/logs/patch.log; exit 1; }
	cat $(TOP_A1)/patch/a1_patch.txt
	$(TOP_STAGE) $(TOP_A1_VIEWS) INPUT=$(TOP)/6_final.odb OUTPUT=$(TOP_A1)/5_edit.odb \
	  EDITS=$(TOP_A1)/patch/a1_edits.tcl REPORTS=$(TOP_A1)/reports/eco \
	  $(call a1_stage,flow/scripts/a1_eco.tcl,$(TOP_A1)/logs/eco.log)
	ORFS_VARS=$(TOP_VARS) $(call a1_route,$(TOP_A1))
	cat $(TOP_A1)/reports/route/summary.txt
	touch $@

$(TOP_A1)/stamps/final.$(top_a1_final_key): $(TOP_A1)/stamps/eco.$(top_a1_eco_key) \
                                            $(PARTITION_A1)/stamps/abstract.$(partition_a1_abstract_key)
	rm -f $(TOP_A1)/stamps/final.* $(TOP_A1)/6_final.*
	$(TOP_STAGE) $(TOP_A1_VIEWS) INPUT=$(TOP_A1)/5_route.odb OUTPUT=$(TOP_A1) REPORTS=$(TOP_A1)/reports/final \
	  $(call a1_stage,flow/scripts/top_final.tcl,$(TOP_A1)/logs/final.log)
	ORFS_VARS=$(TOP_VARS) BLOCK_GDS=$(PARTITION_A1)/6_final.gds INPUT=$(TOP_A1)/6_final.def OUTPUT=$(TOP_A1)/6_final.gds \
	  $(call a1_stage,flow/scripts/stream.tcl,$(TOP_A1)/logs/stream.log)
	cat $(TOP_A1)/reports/final/summary.txt
	touch $@

top-a1-synth: $(TOP_A1)/stamps/synth.$(top_a1_synth_key)
top-a1:       $(TOP_A1)/stamps/final.$(top_a1_final_key)
a1:           partition-a1-abstract top-a1
