# ===========================================================================
# handoff.mk : hand-off views of both levels for chip integration
# ===========================================================================

HANDOFF_DIR       = $(BUILD)/handoff
HANDOFF_LEVELS    = khe_slice khe_top
HANDOFF_CORNERS   = slow typ fast
HANDOFF_MARGINS  ?= $(ROOT)/runs/stage_margins.rst
khe_slice_LAYER_RC ?= $(ROOT)/flow/khe_slice/layer_rc.tcl
khe_top_LAYER_RC   ?= $(ROOT)/flow/khe_top/layer_rc.tcl

# The top's port paths are timed on its hand-off views against the flow and
# sign-off. The views and the flow's database share their parasitics and
# timing views, so with the same constraints they must agree to this many ps.
HANDOFF_TIMING_LEVEL     = khe_top
HANDOFF_TIMING_PORTS     = ing egr ahb
HANDOFF_TIMING_TOLERANCE ?= 1.0
HANDOFF_TIMING_DIR       = $(HANDOFF_DIR)/timing
HANDOFF_TIMING_SIGNOFF  ?= $(khe_top_SIGNOFF)

.PHONY: handoff handoff-setup handoff-timing handoff-manifest

handoff: handoff-manifest

# $(call handoff_copy,SOURCE,NAME,RUN,LEVEL): a view copied into the level's
# folder and listed with the run that wrote it
handoff_copy = test -s $(1) || { echo "handoff: $(1) is missing or empty"; exit 1; }; \
  cp $(1) $(HANDOFF_DIR)/$(4)/$(2) && \
  printf '%s\t%s\t%s\n' $(4)/$(2) $(1) $(3) >> $(HANDOFF_DIR)/$(4)/sources.tsv

# $(call handoff_session,SCRIPT,LOG,SETTINGS): one session of the layout
# tool, with the script's settings in its environment
handoff_session = test -x "$(PNR_EXE)" || { echo "layout tool not found"; exit 1; }; \
  env $(3) $(PNR_EXE) -threads $(NUM_CORES) -no_init -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# $(call handoff_same,ABSTRACT,RESULT): the final stage's copy of a view is
# the routed layout's own, so the abstract was written from this layout
handoff_same = cmp -s $(1) $(2) || { echo "handoff: $(1) differs from $(2), so the views are older than the layout"; exit 1; }

# ---------------------------------------------------------------------------
# Level views
# ---------------------------------------------------------------------------

# $(1) level name. Every view is written again from the level's routed
# layout, and each one is read back before the hand-off goes on.
define handoff_rules

.PHONY: handoff-$(1)

handoff-$(1): $(1)-final $$(foreach block,$$($(1)_BLOCKS),handoff-$$(block))
	@test -s $$($(1)_LAYER_RC) || { echo "handoff: layer RC table $$($(1)_LAYER_RC) is missing"; exit 1; }
	rm -rf $$(HANDOFF_DIR)/$(1) $$(HANDOFF_DIR)/manifest.json
	mkdir -p $$(HANDOFF_DIR)/$(1)/logs
	$$(call handoff_same,$$($(1)_DIR)/abstract/6_final.v,$$($(1)_RESULTS)/6_final.v)
	$$(call handoff_same,$$($(1)_DIR)/abstract/6_final.spef,$$($(1)_RESULTS)/6_final.spef)
	$$(call handoff_same,$$($(1)_DIR)/abstract/6_final.gds,$$($(1)_RESULTS)/6_final.gds)
	$$(call handoff_copy,$$($(1)_RESULTS)/6_final.gds,$(1).gds,$$($(1)_LOGS)/6_1_merge.log,$(1))
	$$(call handoff_copy,$$($(1)_DIR)/abstract/$(1).lef,$(1).lef,$$($(1)_DIR)/abstract/slow.log,$(1))
	$$(foreach corner,$$(HANDOFF_CORNERS),\
	  $$(call handoff_copy,$$($(1)_DIR)/abstract/$(1)_$$(corner).lib,$(1)_$$(corner).lib,$$($(1)_DIR)/abstract/$$(corner).log,$(1)) &&) true
	$$(call handoff_copy,$$($(1)_RESULTS)/6_final.v,$(1).v,$$($(1)_LOGS)/6_report.log,$(1))
	$$(call handoff_copy,$$($(1)_RESULTS)/6_final.spef,$(1).spef,$$($(1)_LOGS)/6_report.log,$(1))
	$$(call handoff_copy,$$($(1)_LAYER_RC),layer_rc.tcl,$$($(1)_LAYER_RC),$(1))
	$$(foreach mode,$$(MODES),\
	  $$(call handoff_session,$$(ROOT)/scripts/handoff_sdc.tcl,$$(HANDOFF_DIR)/$(1)/logs/sdc_$$(mode).log,\
	    HANDOFF_ODB=$$($(1)_RESULTS)/6_final.odb HANDOFF_SPEF=$$($(1)_RESULTS)/6_final.spef \
	    HANDOFF_LIBS="$$(KIT_SLOW_LIB_FILES) $$(foreach block,$$($(1)_BLOCKS),$$(HANDOFF_DIR)/$$(block)/$$(block)_slow.lib)" \
	    HANDOFF_MODE_SDC=$$(ROOT)/constraints/$(1)_$$(mode).sdc HANDOFF_SDC_OUT=$$(HANDOFF_DIR)/$(1)/$(1)_$$(mode).sdc); \
	  printf '%s\t%s\t%s\n' $(1)/$(1)_$$(mode).sdc $$($(1)_RESULTS)/6_final.odb \
	    $$(HANDOFF_DIR)/$(1)/logs/sdc_$$(mode).log >> $$(HANDOFF_DIR)/$(1)/sources.tsv;) true
	$$(call handoff_session,$$(ROOT)/scripts/handoff_views.tcl,$$(HANDOFF_DIR)/$(1)/logs/views.log,\
	  VIEW_DESIGN=$(1) VIEW_LEF=$$(HANDOFF_DIR)/$(1)/$(1).lef \
	  VIEW_KIT_LEFS="$$(KIT_TECH_LEF) $$(KIT_CELL_LEFS) $$(KIT_MACRO_LEFS) $$(foreach block,$$($(1)_BLOCKS),$$(HANDOFF_DIR)/$$(block)/$$(block).lef)" \
	  VIEW_LIBS="$$(foreach corner,$$(HANDOFF_CORNERS),$$(HANDOFF_DIR)/$(1)/$(1)_$$(corner).lib)" \
	  VIEW_CELL_LIBS="$$(KIT_SLOW_LIB_FILES) $$(foreach block,$$($(1)_BLOCKS),$$(HANDOFF_DIR)/$$(block)/$$(block)_slow.lib)" \
	  VIEW_NETLIST=$$(HANDOFF_DIR)/$(1)/$(1).v VIEW_SPEF=$$(HANDOFF_DIR)/$(1)/$(1).spef \
	  VIEW_SDCS="$$(foreach mode,$$(MODES),$$(HANDOFF_DIR)/$(1)/$(1)_$$(mode).sdc)")
	$$(PYTHON) scripts/handoff_gds.py --gds $$(HANDOFF_DIR)/$(1)/$(1).gds --top $(1) \
	  --lef $$(HANDOFF_DIR)/$(1)/$(1).lef
	grep -h '^view' $$(HANDOFF_DIR)/$(1)/logs/views.log

endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

# ---------------------------------------------------------------------------
# Generated set-up and tables
# ---------------------------------------------------------------------------

handoff-setup:
	rm -rf $(HANDOFF_DIR)/kit $(HANDOFF_DIR)/setup_sources.tsv $(HANDOFF_DIR)/sources.tsv \
	  $(HANDOFF_DIR)/stage_margins.rst $(HANDOFF_DIR)/manifest.json
	@test -s $(HANDOFF_MARGINS) || { echo "handoff: margin table $(HANDOFF_MARGINS) is missing"; exit 1; }
	mkdir -p $(HANDOFF_DIR)/kit
	for file in $(wildcard $(KIT_DIR)/*.txt) $(KIT_DIR)/vt_rule.tcl $(KIT_DIR)/kit.mk; do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	  cp $$file $(HANDOFF_DIR)/kit/ && \
	  printf '%s\t%s\t%s\n' kit/$${file##*/} $$file flow/kit/kit_setup.py >> $(HANDOFF_DIR)/setup_sources.tsv; \
	done
	cp $(HANDOFF_MARGINS) $(HANDOFF_DIR)/stage_margins.rst
	printf '%s\t%s\t%s\n' stage_margins.rst $(HANDOFF_MARGINS) $(HANDOFF_MARGINS) >> $(HANDOFF_DIR)/setup_sources.tsv

# ---------------------------------------------------------------------------
# Top timing from its hand-off views
# ---------------------------------------------------------------------------

# $(call handoff_timing,SOURCE,DESIGN_FILE,SPEF,SDC,BLOCK_VIEWS): port paths
# of the top at both corners, BLOCK_VIEWS being the folder of the slices'
# timing views
handoff_timing = $(call handoff_session,$(ROOT)/scripts/handoff_timing.tcl,$(HANDOFF_TIMING_DIR)/$(1).log,\
  TIMING_SOURCE=$(1) TIMING_OUT=$(HANDOFF_TIMING_DIR)/$(1).tsv TIMING_TOP=$(HANDOFF_TIMING_LEVEL) \
  TIMING_DESIGN_FILE=$(2) TIMING_SPEF=$(3) TIMING_SDC=$(4) TIMING_INTERFACES="$(HANDOFF_TIMING_PORTS)" \
  TIMING_LIBS_SLOW="$(KIT_SLOW_LIB_FILES) $(foreach block,$($(HANDOFF_TIMING_LEVEL)_BLOCKS),$(5)/$(block)_slow.lib)" \
  TIMING_LIBS_FAST="$(KIT_FAST_LIB_FILES) $(foreach block,$($(HANDOFF_TIMING_LEVEL)_BLOCKS),$(5)/$(block)_fast.lib)")

# The hand-off session reads only the hand-off's files. The flow's database
# is timed once with the hand-off constraints, to compare the views alone,
# and once with the flow's own, as its final stage timed it.
HANDOFF_TOP_VIEWS = $(HANDOFF_DIR)/khe_top
HANDOFF_TOP_SDC   = $(HANDOFF_TOP_VIEWS)/khe_top_func.sdc
HANDOFF_BLOCK_VIEWS = $(foreach block,$(khe_top_BLOCKS),$(HANDOFF_DIR)/$(block))
FLOW_BLOCK_VIEWS    = $(foreach block,$(khe_top_BLOCKS),$($(block)_DIR)/abstract)

handoff-timing: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))
	rm -rf $(HANDOFF_TIMING_DIR)
	mkdir -p $(HANDOFF_TIMING_DIR)
	$(call handoff_timing,handoff,$(HANDOFF_TOP_VIEWS)/khe_top.v,$(HANDOFF_TOP_VIEWS)/khe_top.spef,$(HANDOFF_TOP_SDC),$(HANDOFF_BLOCK_VIEWS))
	$(call handoff_timing,database,$(khe_top_RESULTS)/6_final.odb,$(khe_top_RESULTS)/6_final.spef,$(HANDOFF_TOP_SDC),$(FLOW_BLOCK_VIEWS))
	$(call handoff_timing,flow,$(khe_top_RESULTS)/6_final.odb,$(khe_top_RESULTS)/6_final.spef,$(khe_top_RESULTS)/6_final.sdc,$(FLOW_BLOCK_VIEWS))
	$(PYTHON) scripts/handoff_timing_report.py --handoff $(HANDOFF_TIMING_DIR)/handoff.tsv \
	  --database $(HANDOFF_TIMING_DIR)/database.tsv --flow $(HANDOFF_TIMING_DIR)/flow.tsv \
	  --stage-summary $(khe_top_REPORTS)/stage_summary.rpt --signoff $(HANDOFF_TIMING_SIGNOFF) \
	  --tolerance $(HANDOFF_TIMING_TOLERANCE) --report $(HANDOFF_DIR)/timing_check.rpt

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------

handoff-manifest: handoff-timing handoff-setup
	cat $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/sources.tsv) $(HANDOFF_DIR)/setup_sources.tsv \
	  > $(HANDOFF_DIR)/sources.tsv
	printf '%s\t%s\t%s\n' timing_check.rpt scripts/handoff_timing_report.py \
	  $(HANDOFF_TIMING_DIR) >> $(HANDOFF_DIR)/sources.tsv
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF_DIR) --sources $(HANDOFF_DIR)/sources.tsv \
	  --repository $(ROOT) --levels $(HANDOFF_LEVELS) --out $(HANDOFF_DIR)/manifest.json
