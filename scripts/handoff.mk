# ==============================================================================
# handoff.mk  hand-off views of both revisions
# ==============================================================================
# Each level of each revision gets a folder under $(BUILD)/handoff. Copies
# of stage outputs wait for the stage's stamp, so make runs only the stages
# whose stamps are missing. A1's outputs are waited for as files: while a
# file is absent, make stops and names it.

HANDOFF         := $(BUILD)/handoff
HANDOFF_THREADS := 2
HANDOFF_MODES   := func shift
# The flow's corner names, which stand for SS, TT and FF
HANDOFF_CORNERS := slow typical fast
VIEWS_OPENROAD   = openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

PARTITION_A1 := $(BUILD)/mee_partition_a1
TOP_A1       := $(BUILD)/nutria_mee_a1

.PHONY: handoff handoff-a0 handoff-a1 top-views handoff-always

handoff: handoff-a0 handoff-a1

# ------------------------------------------------------------------------------
# Top views
# ------------------------------------------------------------------------------
# $(1) level folder, $(2) partition views
define write_top_views
	rm -rf $(1)/views
	mkdir -p $(1)/views $(1)/logs
	for corner in $(HANDOFF_CORNERS); do \
	  ORFS_VARS=$(TOP_VARS) MODE_SDC=$(TOP_SDC) BLOCK_VIEWS=$(2) CORNERS=$$corner \
	    INPUT=$(1)/6_final.odb SPEF=$(1)/6_final_$$corner.spef OUTPUT=$(1)/views \
	    $(VIEWS_OPENROAD) flow/scripts/views.tcl > $(1)/logs/views_$$corner.log 2>&1 \
	    || { tail -40 $(1)/logs/views_$$corner.log; exit 1; }; \
	done
	python3 scripts/check_views.py $(foreach corner,$(HANDOFF_CORNERS),$(1)/views/nutria_mee_$(corner).lib)
endef

top_views_key := $(call content_key,flow/scripts/views.tcl flow/scripts/read_libraries.tcl scripts/check_views.py $(TOP_SDC),$(top_final_key) $(partition_abstract_key))

$(TOP)/stamps/views.$(top_views_key): $(TOP)/stamps/final.$(top_final_key) \
                                      $(PARTITION)/stamps/abstract.$(partition_abstract_key)
	rm -f $(TOP)/stamps/views.*
	$(call write_top_views,$(TOP),$(PARTITION)/abstract)
	touch $@

# A1's ECO stage names no stamp here, so its views follow the files' dates.
$(TOP_A1)/stamps/views: $(TOP_A1)/6_final.odb $(foreach corner,$(HANDOFF_CORNERS),$(TOP_A1)/6_final_$(corner).spef) \
                        $(PARTITION_A1)/abstract/mee_partition.lef \
                        $(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_A1)/abstract/mee_partition_$(corner).lib) \
                        flow/scripts/views.tcl flow/scripts/read_libraries.tcl scripts/check_views.py $(TOP_SDC)
	$(call write_top_views,$(TOP_A1),$(PARTITION_A1)/abstract)
	mkdir -p $(@D)
	touch $@

top-views: $(TOP)/stamps/views.$(top_views_key)

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------
# $(1) copy, $(2) source, $(3) prerequisites
define handoff_copy
$(1): $(3)
	@mkdir -p $$(@D)
	cp $(2) $$@

endef

# $(1) level, $(2) level folder, $(3) views folder, as source:copy pairs
handoff_layout = $(2)/6_final.gds:$(1).gds $(2)/6_final.v:$(1).v \
                 $(foreach corner,$(HANDOFF_CORNERS),$(2)/6_final_$(corner).spef:$(1)_$(corner).spef)
handoff_views  = $(3)/$(1).lef:$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(3)/$(1)_$(corner).lib:$(1)_$(corner).lib)
handoff_source = $(firstword $(subst :, ,$(1)))
handoff_name   = $(lastword $(subst :, ,$(1)))

# $(1) revision, $(2) level, $(3) level folder, $(4) views folder, $(5) stamp
# of the layout and $(6) of the views, or empty to wait for the files
define handoff_level
$(foreach pair,$(call handoff_layout,$(2),$(3),$(4)),$(eval $(call handoff_copy,$(HANDOFF)/$(1)/$(2)/$(call handoff_name,$(pair)),$(call handoff_source,$(pair)),$(or $(5),$(call handoff_source,$(pair))))))
$(foreach pair,$(call handoff_views,$(2),$(3),$(4)),$(eval $(call handoff_copy,$(HANDOFF)/$(1)/$(2)/$(call handoff_name,$(pair)),$(call handoff_source,$(pair)),$(or $(6),$(call handoff_source,$(pair))))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_copy,$(HANDOFF)/$(1)/$(2)/$(2)_$(mode).sdc,flow/sdc/$(2)_$(mode).sdc,flow/sdc/$(2)_$(mode).sdc)))
handoff_files_$(1)_$(2) := $(foreach pair,$(call handoff_layout,$(2),$(3),$(4)) $(call handoff_views,$(2),$(3),$(4)),$(HANDOFF)/$(1)/$(2)/$(call handoff_name,$(pair))) \
                           $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(2)/$(2)_$(mode).sdc)
endef

$(eval $(call handoff_level,A0,mee_partition,$(PARTITION),$(PARTITION)/abstract,$(PARTITION)/stamps/final.$(partition_final_key),$(PARTITION)/stamps/abstract.$(partition_abstract_key)))
$(eval $(call handoff_level,A0,nutria_mee,$(TOP),$(TOP)/views,$(TOP)/stamps/final.$(top_final_key),$(TOP)/stamps/views.$(top_views_key)))
$(eval $(call handoff_level,A1,mee_partition,$(PARTITION_A1),$(PARTITION_A1)/abstract,,))
$(eval $(call handoff_level,A1,nutria_mee,$(TOP_A1),$(TOP_A1)/views,,$(TOP_A1)/stamps/views))

# ------------------------------------------------------------------------------
# Layout XOR
# ------------------------------------------------------------------------------
# A1's layout against A0's, from the hand-off copies of both
define handoff_xor
$(HANDOFF)/A1/$(1)/layout_xor: $(HANDOFF)/A0/$(1)/$(1).gds $(HANDOFF)/A1/$(1)/$(1).gds
	rm -rf $$@
	$$(MAKE) --no-print-directory layout-xor LEVEL=$(1) A0=$(HANDOFF)/A0/$(1)/$(1).gds \
	  A1=$(HANDOFF)/A1/$(1)/$(1).gds OUT=$$@

endef

$(foreach level,$(LEVELS),$(eval $(call handoff_xor,$(level))))

# ------------------------------------------------------------------------------
# Manifests
# ------------------------------------------------------------------------------
# Written again on every run, with the commit and state of the checkout.
# A hand-off folder without its manifest is incomplete.
# $(1) revision, $(2) level, $(3) stamps the files were built under
define handoff_manifest
$(HANDOFF)/$(1)/$(2)/MANIFEST: $(handoff_files_$(1)_$(2)) $(if $(filter A1,$(1)),$(HANDOFF)/A1/$(2)/layout_xor) handoff-always
	python3 scripts/check_views.py $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).lib)
	python3 scripts/handoff_manifest.py --revision $(1) --level $(2) $(foreach stamp,$(3),--stamp $(stamp)) \
	  $$(@D) > $$@.new
	mv $$@.new $$@
	cat $$@

endef

$(eval $(call handoff_manifest,A0,mee_partition,$(PARTITION)/stamps/final.$(partition_final_key) $(PARTITION)/stamps/abstract.$(partition_abstract_key)))
$(eval $(call handoff_manifest,A0,nutria_mee,$(TOP)/stamps/final.$(top_final_key) $(TOP)/stamps/views.$(top_views_key)))
$(eval $(call handoff_manifest,A1,mee_partition,))
$(eval $(call handoff_manifest,A1,nutria_mee,))

handoff-a0: $(foreach level,$(LEVELS),$(HANDOFF)/A0/$(level)/MANIFEST)
handoff-a1: $(foreach level,$(LEVELS),$(HANDOFF)/A1/$(level)/MANIFEST)

handoff-always:
