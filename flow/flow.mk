# ==============================================================================
# flow.mk  physical flow targets, included by the top Makefile
# ==============================================================================
# A stage's stamp is named after a key over the content of its scripts,
# constraints and settings and the key of the stage before it. A changed
# input gives a new name, and the stage runs again. File dates are not used.

BUILD        ?= build
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
# Threads per level, pinned, since a run repeats exactly only at a fixed
# count. The partition and the top's placement run side by side; the top's
# later stages follow the routed partition and take more. Detailed routing
# of the top took about 2.3 hours on 8 threads (make-signoff-2), and the A1
# stages take 3.
PARTITION_THREADS := 6
TOP_THREADS       := 6
TOP_LATE_THREADS  := 12
FLOW_THREADS       = 4
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
OPENROAD      = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

content_key = $(shell { cat $(1); echo '$(2)'; } | sha256sum | cut -c1-16)

# Synthesis is keyed on the A0 source as the preprocessor leaves it, without
# comments and blank lines, so that an edit to comments or to code behind
# MEE_REVISION_A1 keeps A0's stages.
source_key = $(shell bash -o pipefail -c "verilator -E -P $(1) | grep -v '^[[:space:]]*$$' | sha256sum | cut -c1-16" || echo failed)

# ORFS runs synthesis only, in a clean work folder of its own.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)/orfs \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(DONT_USE)' BUILD=$(BUILD)

run_stage = $(OPENROAD) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

.PHONY: partition-synth partition-floorplan partition-global-place partition-place \
        partition-cts partition-global-route partition-route partition-eco partition-final \
        partition-abstract partition-abstract-early partition-abstract-placed top-synth top-floorplan top-place \
        top-cts top-global-route top-route top-eco top-final flow-ci

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------
PARTITION       := $(BUILD)/mee_partition
PARTITION_VARS  := $(PARTITION)/orfs/objects/asap7/mee_partition/base/vars.tcl
PARTITION_RTL   := $(sort $(wildcard rtl/common/*.sv rtl/partition/*.sv))
PARTITION_SDC   := flow/sdc/mee_partition_func.sdc
$(PARTITION)/stamps/%: FLOW_THREADS = $(PARTITION_THREADS)

# The partition's cell area grew 17% from global placement to routing
# (partition-final-2), and the top's 34% to its tree (top-cts-1), so the
# spares start at 4% and 4.5% to end above 3%.
PARTITION_SPARES  := 0.04
PARTITION_DENSITY := 0.62
PARTITION_STAGE   := ORFS_VARS=$(PARTITION_VARS) MODE_SDC=$(PARTITION_SDC) \
                     CORE_CLOCK=clk SCAN_CHAINS='{clk 4 0}' SPARE_FRACTION=$(PARTITION_SPARES) \
                     TARGET_DENSITY=$(PARTITION_DENSITY)

partition_source_key    := $(call source_key,$(PARTITION_RTL))
$(if $(filter failed,$(partition_source_key)),$(error the partition's RTL does not preprocess))
partition_synth_key     := $(call content_key,flow/mee_partition/config.mk $(PARTITION_SDC),$(DONT_USE) $(partition_source_key))
partition_floorplan_key := $(call content_key,flow/scripts/partition_floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/read_libraries.tcl,$(partition_synth_key))
partition_global_key    := $(call content_key,flow/scripts/global_place.tcl $(PARTITION_SDC),$(partition_floorplan_key) $(PARTITION_SPARES) $(PARTITION_DENSITY))
partition_place_key     := $(call content_key,flow/scripts/detail_place.tcl flow/scripts/layout_image.tcl,$(partition_global_key))
partition_cts_key       := $(call content_key,flow/scripts/clock_tree.tcl flow/scripts/summary.tcl,$(partition_place_key))
partition_groute_key    := $(call content_key,flow/scripts/global_route.tcl,$(partition_cts_key))
partition_route_key     := $(call content_key,flow/scripts/detail_route.tcl,$(partition_groute_key))
partition_eco_key       := $(call content_key,flow/scripts/eco.tcl flow/scripts/eco_repair.tcl,$(partition_route_key))
partition_final_key     := $(call content_key,flow/scripts/final.tcl flow/scripts/stream.tcl flow/scripts/route_image.tcl,$(partition_eco_key))
partition_abstract_key  := $(call content_key,flow/scripts/abstract.tcl,$(partition_final_key))
partition_early_key     := $(call content_key,flow/scripts/abstract.tcl,$(partition_global_key))
partition_placed_key    := $(call content_key,flow/scripts/abstract.tcl,$(partition_place_key))

$(PARTITION)/stamps/synth.$(partition_synth_key):
	rm -rf $(PARTITION)/orfs $(PARTITION)/stamps/synth.*
	mkdir -p $(PARTITION)/logs $(PARTITION)/stamps
	$(call orfs,mee_partition) synth vars > $(PARTITION)/logs/synth.log 2>&1 \
	  || { tail -40 $(PARTITION)/logs/synth.log; exit 1; }
	cp $(PARTITION)/orfs/results/asap7/mee_partition/base/1_2_yosys.v $(PARTITION)/1_synth.v
	grep -E "cells$$" $(PARTITION)/orfs/reports/asap7/mee_partition/base/synth_stat.txt | tail -1
	touch $@

$(PARTITION)/stamps/floorplan.$(partition_floorplan_key): $(PARTITION)/stamps/synth.$(partition_synth_key)
	rm -f $(PARTITION)/stamps/floorplan.*
	$(PARTITION_STAGE) NETLIST=$(PARTITION)/1_synth.v OUTPUT=$(PARTITION)/2_floorplan.odb \
	  $(call run_stage,flow/scripts/partition_floorplan.tcl,$(PARTITION)/logs/floorplan.log)
	touch $@

$(PARTITION)/stamps/global_place.$(partition_global_key): $(PARTITION)/stamps/floorplan.$(partition_floorplan_key)
	rm -f $(PARTITION)/stamps/global_place.*
	$(PARTITION_STAGE) INPUT=$(PARTITION)/2_floorplan.odb OUTPUT=$(PARTITION)/3_global_place.odb \
	  $(call run_stage,flow/scripts/global_place.tcl,$(PARTITION)/logs/global_place.log)
	touch $@

$(PARTITION)/stamps/place.$(partition_place_key): $(PARTITION)/stamps/global_place.$(partition_global_key)
	rm -f $(PARTITION)/stamps/place.*
	$(PARTITION_STAGE) INPUT=$(PARTITION)/3_global_place.odb OUTPUT=$(PARTITION)/3_place.odb \
	  REPORTS=$(PARTITION)/reports \
	  $(call run_stage,flow/scripts/detail_place.tcl,$(PARTITION)/logs/detail_place.log)
	INPUT=$(PARTITION)/3_place.odb OUTPUT=$(PARTITION)/reports/layout.png QT_QPA_PLATFORM=offscreen \
	  timeout 300 openroad -no_init -no_splash -gui flow/scripts/layout_image.tcl > $(PARTITION)/logs/layout_image.log 2>&1
	cat $(PARTITION)/reports/summary.txt
	touch $@

$(PARTITION)/stamps/cts.$(partition_cts_key): $(PARTITION)/stamps/place.$(partition_place_key)
	rm -f $(PARTITION)/stamps/cts.*
	$(PARTITION_STAGE) INPUT=$(PARTITION)/3_place.odb OUTPUT=$(PARTITION)/4_cts.odb \
	  REPORTS=$(PARTITION)/reports/cts \
	  $(call run_stage,flow/scripts/clock_tree.tcl,$(PARTITION)/logs/cts.log)
	touch $@

$(PARTITION)/stamps/global_route.$(partition_groute_key): $(PARTITION)/stamps/cts.$(partition_cts_key)
	rm -f $(PARTITION)/stamps/global_route.*
	$(PARTITION_STAGE) INPUT=$(PARTITION)/4_cts.odb OUTPUT=$(PARTITION)/5_1_global_route.odb \
	  REPORTS=$(PARTITION)/reports/global_route \
	  $(call run_stage,flow/scripts/global_route.tcl,$(PARTITION)/logs/global_route.log)
	touch $@

$(PARTITION)/stamps/route.$(partition_route_key): $(PARTITION)/stamps/global_route.$(partition_groute_key)
	rm -f $(PARTITION)/stamps/route.*
	$(PARTITION_STAGE) INPUT=$(PARTITION)/5_1_global_route.odb OUTPUT=$(PARTITION)/5_route.odb \
	  REPORTS=$(PARTITION)/reports/route \
	  $(call run_stage,flow/scripts/detail_route.tcl,$(PARTITION)/logs/detail_route.log)
	touch $@

# Timing repair on the routed database and its extracted parasitics, with
# only the changed nets routed again.
$(PARTITION)/stamps/eco.$(partition_eco_key): $(PARTITION)/stamps/route.$(partition_route_key)
	rm -f $(PARTITION)/stamps/eco.*
	$(PARTITION_STAGE) INPUT=$(PARTITION)/5_route.odb OUTPUT=$(PARTITION)/5_eco.odb \
	  REPORTS=$(PARTITION)/reports/eco \
	  $(call run_stage,flow/scripts/eco.tcl,$(PARTITION)/logs/eco.log)
	cat $(PARTITION)/reports/eco/summary.txt
	touch $@

# The final stage writes the hand-off views next to 6_final.odb: the DEF and
# GDS, the netlist, and one SPEF a corner.
$(PARTITION)/stamps/final.$(partition_final_key): $(PARTITION)/stamps/eco.$(partition_eco_key)
	rm -f $(PARTITION)/stamps/final.* $(PARTITION)/6_final.*
	$(PARTITION_STAGE) INPUT=$(PARTITION)/5_eco.odb OUTPUT=$(PARTITION) \
	  REPORTS=$(PARTITION)/reports/final \
	  $(call run_stage,flow/scripts/final.tcl,$(PARTITION)/logs/final.log)
	ORFS_VARS=$(PARTITION_VARS) INPUT=$(PARTITION)/6_final.def OUTPUT=$(PARTITION)/6_final.gds \
	  $(call run_stage,flow/scripts/stream.tcl,$(PARTITION)/logs/stream.log)
	INPUT=$(PARTITION)/6_final.odb OUTPUT=$(PARTITION)/reports/final/layout.png QT_QPA_PLATFORM=offscreen \
	  timeout 300 openroad -no_init -no_splash -gui flow/scripts/route_image.tcl > $(PARTITION)/logs/final_image.log 2>&1
	cat $(PARTITION)/reports/final/summary.txt
	touch $@

# Timing views are written one corner a session, from the SDC without port
# drivers, on the routed partition and its extracted parasitics.
$(PARTITION)/stamps/abstract.$(partition_abstract_key): $(PARTITION)/stamps/final.$(partition_final_key)
	rm -f $(PARTITION)/stamps/abstract.*
	mkdir -p $(PARTITION)/abstract
	for corner in slow typical fast; do \
	  $(PARTITION_STAGE) CORNERS=$$corner INPUT=$(PARTITION)/6_final.odb SPEF=$(PARTITION)/6_final_$$corner.spef \
	    OUTPUT=$(PARTITION)/abstract \
	    $(call run_stage,flow/scripts/abstract.tcl,$(PARTITION)/logs/abstract_$$corner.log); \
	done
	touch $@

# Views of the globally placed partition, for the top's early sign-off run in
# CI, which stops before detailed placement.
$(PARTITION)/stamps/abstract_early.$(partition_early_key): $(PARTITION)/stamps/global_place.$(partition_global_key)
	rm -f $(PARTITION)/stamps/abstract_early.*
	mkdir -p $(PARTITION)/abstract_early
	for corner in slow typical fast; do \
	  $(PARTITION_STAGE) CORNERS=$$corner INPUT=$(PARTITION)/3_global_place.odb OUTPUT=$(PARTITION)/abstract_early \
	    $(call run_stage,flow/scripts/abstract.tcl,$(PARTITION)/logs/abstract_early_$$corner.log); \
	done
	touch $@

# Views of the placed and repaired partition, for the top's detailed
# placement. The globally placed partition's input trees are not buffered
# yet, so its views ask for up to 1.2 ns more at pins such as blk_in_decrypt.
$(PARTITION)/stamps/abstract_placed.$(partition_placed_key): $(PARTITION)/stamps/place.$(partition_place_key)
	rm -rf $(PARTITION)/stamps/abstract_placed.* $(PARTITION)/abstract_placed
	mkdir -p $(PARTITION)/abstract_placed
	for corner in slow typical fast; do \
	  $(PARTITION_STAGE) CORNERS=$$corner INPUT=$(PARTITION)/3_place.odb OUTPUT=$(PARTITION)/abstract_placed \
	    $(call run_stage,flow/scripts/abstract.tcl,$(PARTITION)/logs/abstract_placed_$$corner.log); \
	done
	touch $@

partition-abstract-early:  $(PARTITION)/stamps/abstract_early.$(partition_early_key)
partition-abstract-placed: $(PARTITION)/stamps/abstract_placed.$(partition_placed_key)

partition-synth:        $(PARTITION)/stamps/synth.$(partition_synth_key)
partition-floorplan:    $(PARTITION)/stamps/floorplan.$(partition_floorplan_key)
partition-global-place: $(PARTITION)/stamps/global_place.$(partition_global_key)
partition-place:        $(PARTITION)/stamps/place.$(partition_place_key)
partition-cts:          $(PARTITION)/stamps/cts.$(partition_cts_key)
partition-global-route: $(PARTITION)/stamps/global_route.$(partition_groute_key)
partition-route:        $(PARTITION)/stamps/route.$(partition_route_key)
partition-eco:          $(PARTITION)/stamps/eco.$(partition_eco_key)
partition-final:        $(PARTITION)/stamps/final.$(partition_final_key)
partition-abstract:     $(PARTITION)/stamps/abstract.$(partition_abstract_key)

$(PARTITION)/1_synth.v:            $(PARTITION)/stamps/synth.$(partition_synth_key) ;
$(PARTITION)/2_floorplan.odb:      $(PARTITION)/stamps/floorplan.$(partition_floorplan_key) ;
$(PARTITION)/3_global_place.odb:   $(PARTITION)/stamps/global_place.$(partition_global_key) ;
$(PARTITION)/3_place.odb:          $(PARTITION)/stamps/place.$(partition_place_key) ;
$(PARTITION)/4_cts.odb:            $(PARTITION)/stamps/cts.$(partition_cts_key) ;
$(PARTITION)/5_1_global_route.odb: $(PARTITION)/stamps/global_route.$(partition_groute_key) ;
$(PARTITION)/5_route.odb:          $(PARTITION)/stamps/route.$(partition_route_key) ;
$(PARTITION)/5_eco.odb:            $(PARTITION)/stamps/eco.$(partition_eco_key) ;
$(PARTITION)/6_final.odb:          $(PARTITION)/stamps/final.$(partition_final_key) ;
$(PARTITION)/6_final.gds:          $(PARTITION)/stamps/final.$(partition_final_key) ;

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
TOP       := $(BUILD)/nutria_mee
TOP_VARS  := $(TOP)/orfs/objects/asap7/nutria_mee/base/vars.tcl
TOP_RTL   := $(sort $(wildcard rtl/common/*.sv rtl/partition/*.sv rtl/top/*.sv))
TOP_SDC   := flow/sdc/nutria_mee_func.sdc
TOP_SPARES := 0.045
# The placer finds the top's cells at 19% of the area that the partitions
# leave free (GPL-0019 in top-place-10). At the partition's density of 0.62
# it packed them around the monitor keep-out and left the spine's east half
# empty, so the top spreads them further.
TOP_DENSITY := 0.40
TOP_STAGE := ORFS_VARS=$(TOP_VARS) MODE_SDC=$(TOP_SDC) CORE_CLOCK=clk \
             SCAN_CHAINS='{clk 12 32} {ring_clk 1 44}' SCAN_ORDER=west SCAN_EXCLUDE='*_sync.capture* partition_scan_stage* partition_scan_in*' \
             SPARE_FRACTION=$(TOP_SPARES) TARGET_DENSITY=$(TOP_DENSITY)
# The top is placed while the partition is routed: its floorplan and global
# placement read the views of the partition's global placement, and its
# detailed placement and repair those of the placed partition (pins and
# outline are fixed at the partition's floorplan). Its tree and later stages
# read the routed partition's views.
TOP_EARLY  := BLOCK_VIEWS=$(PARTITION)/abstract_early
TOP_PLACED := BLOCK_VIEWS=$(PARTITION)/abstract_placed

$(TOP)/stamps/%: FLOW_THREADS = $(TOP_THREADS)
$(TOP)/stamps/cts.% $(TOP)/stamps/global_route.% $(TOP)/stamps/route.% $(TOP)/stamps/eco.% $(TOP)/stamps/final.%: FLOW_THREADS = $(TOP_LATE_THREADS)

top_source_key    := $(call source_key,$(TOP_RTL))
$(if $(filter failed,$(top_source_key)),$(error the top's RTL does not preprocess))
top_synth_key     := $(call content_key,flow/nutria_mee/config.mk flow/scripts/synth_clock_gates.tcl $(TOP_SDC),$(DONT_USE) $(top_source_key))
top_floorplan_key := $(call content_key,flow/scripts/top_floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/read_libraries.tcl,$(top_synth_key) $(partition_early_key))
top_global_key    := $(call content_key,flow/scripts/top_global_place.tcl flow/scripts/global_place.tcl $(TOP_SDC),$(top_floorplan_key) $(TOP_SPARES) $(TOP_DENSITY))
top_place_key     := $(call content_key,flow/scripts/detail_place.tcl flow/scripts/layout_image.tcl,$(top_global_key) $(partition_placed_key))

# The top's netlist is all that is wanted from ORFS here: its 1_synth.odb
# would need the partition's LEF.
$(TOP)/stamps/synth.$(top_synth_key):
	rm -rf $(TOP)/orfs $(TOP)/stamps/synth.*
	mkdir -p $(TOP)/logs $(TOP)/stamps
	$(call orfs,nutria_mee) $(TOP)/orfs/results/asap7/nutria_mee/base/1_2_yosys.v vars > $(TOP)/logs/synth.log 2>&1 \
	  || { tail -40 $(TOP)/logs/synth.log; exit 1; }
	cp $(TOP)/orfs/results/asap7/nutria_mee/base/1_2_yosys.v $(TOP)/1_synth.v
	grep -E "cells$$" $(TOP)/orfs/reports/asap7/nutria_mee/base/synth_stat.txt | tail -1
	touch $@

$(TOP)/stamps/floorplan.$(top_floorplan_key): $(TOP)/stamps/synth.$(top_synth_key) \
                                              $(PARTITION)/stamps/abstract_early.$(partition_early_key)
	rm -f $(TOP)/stamps/floorplan.*
	$(TOP_STAGE) $(TOP_EARLY) NETLIST=$(TOP)/1_synth.v OUTPUT=$(TOP)/2_floorplan.odb \
	  $(call run_stage,flow/scripts/top_floorplan.tcl,$(TOP)/logs/floorplan.log)
	touch $@

$(TOP)/stamps/global_place.$(top_global_key): $(TOP)/stamps/floorplan.$(top_floorplan_key)
	rm -f $(TOP)/stamps/global_place.*
	$(TOP_STAGE) $(TOP_EARLY) INPUT=$(TOP)/2_floorplan.odb OUTPUT=$(TOP)/3_global_place.odb \
	  $(call run_stage,flow/scripts/top_global_place.tcl,$(TOP)/logs/global_place.log)
	touch $@

$(TOP)/stamps/place.$(top_place_key): $(TOP)/stamps/global_place.$(top_global_key) \
                                    $(PARTITION)/stamps/abstract_placed.$(partition_placed_key)
	rm -f $(TOP)/stamps/place.*
	$(TOP_STAGE) $(TOP_PLACED) INPUT=$(TOP)/3_global_place.odb OUTPUT=$(TOP)/3_place.odb REPORTS=$(TOP)/reports \
	  $(call run_stage,flow/scripts/detail_place.tcl,$(TOP)/logs/detail_place.log)
	INPUT=$(TOP)/3_place.odb OUTPUT=$(TOP)/reports/layout.png QT_QPA_PLATFORM=offscreen \
	  timeout 300 openroad -no_init -no_splash -gui flow/scripts/layout_image.tcl > $(TOP)/logs/layout_image.log 2>&1
	cat $(TOP)/reports/summary.txt
	touch $@

# The top's tree runs against the views of the routed partition, whose
# insertion delay its abstract stage writes beside them.
top_cts_key    := $(call content_key,flow/scripts/top_clock_tree.tcl flow/scripts/summary.tcl flow/scripts/top_layer_adjustment.tcl,$(top_place_key) $(partition_abstract_key))
top_groute_key := $(call content_key,flow/scripts/top_global_route.tcl flow/scripts/global_route.tcl,$(top_cts_key))
top_route_key  := $(call content_key,flow/scripts/detail_route.tcl,$(top_groute_key))
# The top's misses after global routing are a few output paths with
# undersized drivers (top-global-route-3: 5 endpoints, down to -117.8 ps), so
# its ECO repairs however far setup misses, as long as few endpoints do.
TOP_ECO_SETUP_MISS := 1000
# A round repairs however many endpoints miss, and mends hold with a margin
# of 10 ps, since the route after repair moves hold by up to 15 ps
# (top-eco-full-1).
TOP_ECO_ENDPOINTS   := 5000
TOP_ECO_HOLD_MARGIN := 10
TOP_ECO_ROUNDS      := 3
top_eco_key    := $(call content_key,flow/scripts/top_eco_route.tcl flow/scripts/top_clock_balance.tcl flow/scripts/eco_repair.tcl flow/scripts/repair_guard.tcl flow/scripts/eco_skew.tcl flow/scripts/eco_timing.tcl flow/scripts/clock_pin_slew.tcl flow/scripts/top_layer_adjustment.tcl flow/scripts/summary.tcl,$(top_route_key) $(TOP_ECO_SETUP_MISS) $(TOP_ECO_ENDPOINTS) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_ROUNDS))
top_final_key  := $(call content_key,flow/scripts/top_final.tcl flow/scripts/final.tcl flow/scripts/stream.tcl,$(top_eco_key) $(partition_final_key))

$(TOP)/stamps/cts.$(top_cts_key): $(TOP)/stamps/place.$(top_place_key) \
                                  $(PARTITION)/stamps/abstract.$(partition_abstract_key)
	rm -f $(TOP)/stamps/cts.*
	$(TOP_STAGE) INPUT=$(TOP)/3_place.odb OUTPUT=$(TOP)/4_cts.odb REPORTS=$(TOP)/reports/cts \
	  PARTITION_INSERTION=$(PARTITION)/abstract/mee_partition_slow.insertion \
	  $(call run_stage,flow/scripts/top_clock_tree.tcl,$(TOP)/logs/cts.log)
	INPUT=$(TOP)/4_cts.odb OUTPUT=$(TOP)/reports/cts/tree.png QT_QPA_PLATFORM=offscreen \
	  timeout 300 openroad -no_init -no_splash -gui flow/scripts/tree_image.tcl > $(TOP)/logs/tree_image.log 2>&1
	cat $(TOP)/reports/cts/summary.txt
	touch $@

$(TOP)/stamps/global_route.$(top_groute_key): $(TOP)/stamps/cts.$(top_cts_key)
	rm -f $(TOP)/stamps/global_route.*
	$(TOP_STAGE) INPUT=$(TOP)/4_cts.odb OUTPUT=$(TOP)/5_1_global_route.odb REPORTS=$(TOP)/reports/global_route \
	  $(call run_stage,flow/scripts/top_global_route.tcl,$(TOP)/logs/global_route.log)
	touch $@

$(TOP)/stamps/route.$(top_route_key): $(TOP)/stamps/global_route.$(top_groute_key)
	rm -f $(TOP)/stamps/route.*
	$(TOP_STAGE) INPUT=$(TOP)/5_1_global_route.odb OUTPUT=$(TOP)/5_route.odb REPORTS=$(TOP)/reports/route \
	  $(call run_stage,flow/scripts/detail_route.tcl,$(TOP)/logs/detail_route.log)
	touch $@

# Rounds of extraction and of repair with routing, each in a session of its
# own, since extraction drops the router's patches in memory. Each round
# routes every signal net again, so the next round repairs what that route
# moved (top-eco-full-1: +20.4 ps on the estimate, -38.2 ps once routed and
# extracted). The rounds end once a round finds nothing to repair or
# TOP_ECO_ROUNDS have run; the last extraction is the stage's result.
$(TOP)/stamps/eco.$(top_eco_key): $(TOP)/stamps/route.$(top_route_key)
	rm -rf $(TOP)/stamps/eco.* $(TOP)/reports/eco
	cp $(TOP)/5_route.odb $(TOP)/5_eco.odb
	round=1; while :; do \
	  cp $(TOP)/5_eco.odb $(TOP)/5_eco_input.odb; \
	  $(TOP_STAGE) INPUT=$(TOP)/5_eco_input.odb SPEF=$(TOP)/reports/eco/round_$$round/before/input.spef \
	    REPORTS=$(TOP)/reports/eco/round_$$round/before \
	    $(call run_stage,flow/scripts/eco_timing.tcl,$(TOP)/logs/eco_round_$${round}_before.log); \
	  $(TOP_STAGE) CORNERS=typical INPUT=$(TOP)/5_eco_input.odb SPEF=$(TOP)/reports/eco/round_$$round/before/input.spef \
	    OUTPUT=$(TOP)/reports/eco/round_$$round/before/clock_slew_typical.txt \
	    $(call run_stage,flow/scripts/clock_pin_slew.tcl,$(TOP)/logs/eco_round_$${round}_clock_slew.log); \
	  $(TOP_STAGE) CLOCK_SLEW_PINS=$(TOP)/reports/eco/round_$$round/before/clock_slew_typical.txt \
	    ECO_MAX_SETUP_MISS=$(TOP_ECO_SETUP_MISS) ECO_MAX_ENDPOINTS=$(TOP_ECO_ENDPOINTS) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	    INPUT=$(TOP)/5_eco_input.odb SPEF=$(TOP)/reports/eco/round_$$round/before/input.spef \
	    OUTPUT=$(TOP)/5_eco.odb REPORTS=$(TOP)/reports/eco/round_$$round \
	    $(call run_stage,flow/scripts/top_eco_route.tcl,$(TOP)/logs/eco_round_$$round.log); \
	  rm -f $(TOP)/reports/eco/round_$$round/before/input.spef $(TOP)/reports/eco/round_$$round/global_route.odb; \
	  cat $(TOP)/reports/eco/round_$$round/before/summary.txt $(TOP)/reports/eco/round_$$round/summary.txt; \
	  grep -q '^eco_state *repaired' $(TOP)/reports/eco/round_$$round/summary.txt || break; \
	  [ $$round -lt $(TOP_ECO_ROUNDS) ] || break; \
	  round=$$((round + 1)); \
	done
	rm -f $(TOP)/5_eco_input.odb
	$(TOP_STAGE) INPUT=$(TOP)/5_eco.odb SPEF=$(TOP)/reports/eco/after/5_eco.spef REPORTS=$(TOP)/reports/eco/after \
	  $(call run_stage,flow/scripts/eco_timing.tcl,$(TOP)/logs/eco_after.log)
	$(TOP_STAGE) CORNERS=typical INPUT=$(TOP)/5_eco.odb SPEF=$(TOP)/reports/eco/after/5_eco.spef \
	  OUTPUT=$(TOP)/reports/eco/after/clock_slew_typical.txt \
	  $(call run_stage,flow/scripts/clock_pin_slew.tcl,$(TOP)/logs/eco_after_clock_slew.log)
	rm -f $(TOP)/reports/eco/after/5_eco.spef
	cat $(TOP)/reports/eco/after/summary.txt
	touch $@

# The partition's layout joins the top's GDS.
$(TOP)/stamps/final.$(top_final_key): $(TOP)/stamps/eco.$(top_eco_key) \
                                      $(PARTITION)/stamps/final.$(partition_final_key)
	rm -f $(TOP)/stamps/final.* $(TOP)/6_final.*
	$(TOP_STAGE) INPUT=$(TOP)/5_eco.odb OUTPUT=$(TOP) REPORTS=$(TOP)/reports/final \
	  $(call run_stage,flow/scripts/top_final.tcl,$(TOP)/logs/final.log)
	ORFS_VARS=$(TOP_VARS) BLOCK_GDS=$(PARTITION)/6_final.gds INPUT=$(TOP)/6_final.def OUTPUT=$(TOP)/6_final.gds \
	  $(call run_stage,flow/scripts/stream.tcl,$(TOP)/logs/stream.log)
	INPUT=$(TOP)/6_final.odb OUTPUT=$(TOP)/reports/final/layout.png QT_QPA_PLATFORM=offscreen \
	  timeout 300 openroad -no_init -no_splash -gui flow/scripts/layout_image.tcl > $(TOP)/logs/final_image.log 2>&1
	cat $(TOP)/reports/final/summary.txt
	touch $@

top-synth:        $(TOP)/stamps/synth.$(top_synth_key)
top-floorplan:    $(TOP)/stamps/floorplan.$(top_floorplan_key)
top-place:        $(TOP)/stamps/place.$(top_place_key)
top-cts:          $(TOP)/stamps/cts.$(top_cts_key)
top-global-route: $(TOP)/stamps/global_route.$(top_groute_key)
top-route:        $(TOP)/stamps/route.$(top_route_key)
top-eco:          $(TOP)/stamps/eco.$(top_eco_key)
top-final:        $(TOP)/stamps/final.$(top_final_key)

$(TOP)/1_synth.v:   $(TOP)/stamps/synth.$(top_synth_key) ;
$(TOP)/3_place.odb: $(TOP)/stamps/place.$(top_place_key) ;
$(TOP)/6_final.odb: $(TOP)/stamps/final.$(top_final_key) ;
$(TOP)/6_final.gds: $(TOP)/stamps/final.$(top_final_key) ;

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
flow-ci: $(PARTITION)/stamps/global_place.$(partition_global_key)
	for mode in func shift; do \
	  $(PARTITION_STAGE) MODE_SDC=flow/sdc/mee_partition_$$mode.sdc INPUT=$(PARTITION)/3_global_place.odb \
	    $(call run_stage,flow/scripts/check_flow.tcl,$(PARTITION)/logs/check_flow_$$mode.log); \
	  tail -1 $(PARTITION)/logs/check_flow_$$mode.log; \
	done
	python3 scripts/check_floorplan.py --level mee_partition --odb $(PARTITION)/3_global_place.odb \
	  --vars $(PARTITION_VARS)
