# ===========================================================================
# measure.mk : the project's own measurements of both levels
# ===========================================================================

MEASURE_DIR     = $(BUILD)/measure
MEASURE_LEVELS  = khe_slice khe_top
MEASURE_CORNERS = slow fast

# Sign-off runs whose figures and parasitics the measurements read, as the
# levels' sign-off targets write them
khe_slice_SIGNOFF_RUN ?= $(khe_slice_SIGNOFF)
khe_top_SIGNOFF_RUN   ?= $(khe_top_SIGNOFF)

# Layer values of the estimates before extraction, as the flow takes them
MEASURE_RC_SETTINGS ?= $(KIT_PLATFORM_DIR)/setRC.tcl

# $(call signoff_corner,CORNER): sign-off's name of a corner
signoff_corner = $(if $(filter slow,$(1)),SS,FF)

# $(call signoff_current,LEVEL): empty when the level's sign-off run judged
# its present layout, else the reason
signoff_current = $(shell $(PYTHON) scripts/signoff_run.py $($(1)_SIGNOFF_RUN) $($(1)_RESULTS)/6_final.def)

# $(call measure_spef,LEVEL,CORNER): sign-off's extraction of the level at
# the corner where that run judged the present layout, else the flow's own
measure_spef = $(firstword $(if $(call signoff_current,$(1)),,$(wildcard \
                 $($(1)_SIGNOFF_RUN)/parasitics/$(call signoff_corner,$(2)).spef)) $($(1)_RESULTS)/6_final.spef)

.PHONY: measure measure-flat measure-flat-session measure-area measure-ir measure-rc

# Every measurement runs, and the target fails if any of them failed
measure:
	@status=0; \
	for target in measure-flat measure-area measure-ir measure-rc; do \
	  $(MAKE) --no-print-directory $$target || { echo "FAIL $$target"; status=1; }; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

# FLAT_LEVEL=khe_slice times one slice alone against its own sign-off
FLAT_LEVEL ?= khe_top
FLAT_DIR    = $(MEASURE_DIR)/flat/$(FLAT_LEVEL)
FLAT_BLOCK  = $(firstword $($(FLAT_LEVEL)_BLOCKS))

# $(call flat_session,CORNER): one session of the layout tool at a corner.
# The block instances get plain names in a copy of the top's netlist and
# parasitics, because read_spef -path does not find an escaped instance name.
flat_session = \
  echo "flat timing of $(FLAT_LEVEL) at the $(1) corner" && \
  $(if $(FLAT_BLOCK),$(PYTHON) scripts/flat_inputs.py --master $(FLAT_BLOCK) \
    --netlist $($(FLAT_LEVEL)_RESULTS)/6_final.v --spef $(call measure_spef,$(FLAT_LEVEL),$(1)) \
    --out $(FLAT_DIR)/$(1)_inputs &&) \
  FLAT_CORNER=$(1) FLAT_OUT=$(FLAT_DIR) FLAT_TOP=$(FLAT_LEVEL) \
  FLAT_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)" \
  FLAT_LIBS="$(KIT_$(call uppercase,$(1))_LIB_FILES)" \
  FLAT_NETLISTS="$(if $(FLAT_BLOCK),$($(FLAT_BLOCK)_RESULTS)/6_final.v $(FLAT_DIR)/$(1)_inputs/6_final.v,$($(FLAT_LEVEL)_RESULTS)/6_final.v)" \
  FLAT_TOP_SPEF=$(if $(FLAT_BLOCK),$(FLAT_DIR)/$(1)_inputs/$(notdir $(call measure_spef,$(FLAT_LEVEL),$(1))),$(call measure_spef,$(FLAT_LEVEL),$(1))) \
  FLAT_BLOCKS=$(if $(FLAT_BLOCK),$(FLAT_DIR)/$(1)_inputs/blocks.txt) \
  FLAT_BLOCK_SPEF=$(if $(FLAT_BLOCK),$(call measure_spef,$(FLAT_BLOCK),$(1))) \
  FLAT_SDC=$($(FLAT_LEVEL)_SDC) \
  $(MAKE) --no-print-directory measure-flat-session &&

measure-flat:
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)
	@$(foreach corner,$(MEASURE_CORNERS),$(call flat_session,$(corner))) true
	$(PYTHON) scripts/flat_timing_report.py --flat $(FLAT_DIR) --corners $(MEASURE_CORNERS) \
	  $(if $(FLAT_BLOCK),--blocks $(FLAT_DIR)/$(firstword $(MEASURE_CORNERS))_inputs/blocks.txt) \
	  --top $(FLAT_LEVEL) --stage-summary $($(FLAT_LEVEL)_REPORTS)/stage_summary.rpt \
	  --signoff $($(FLAT_LEVEL)_SIGNOFF_RUN) --layout $($(FLAT_LEVEL)_RESULTS)/6_final.def \
	  $(if $(FLAT_BLOCK),--block-signoff $($(FLAT_BLOCK)_SIGNOFF_RUN) --block-layout $($(FLAT_BLOCK)_RESULTS)/6_final.def) \
	  --report $(FLAT_DIR)/flat_timing.rpt

measure-flat-session:
	$(call layout_script,$(ROOT)/scripts/flat_timing.tcl,$(FLAT_OUT)/$(FLAT_CORNER).log)

# ---------------------------------------------------------------------------
# Utilization, SLVT share and outline
# ---------------------------------------------------------------------------

# The floorplan's DEF is written into the measurement folder, since the
# flow keeps that stage as a database only
measure-area:
	mkdir -p $(MEASURE_DIR)/area
	@status=0; \
	$(foreach level,$(MEASURE_LEVELS),\
	  report=$(MEASURE_DIR)/area/$(level).rpt; \
	  rm -f $(MEASURE_DIR)/area/$(level)_2_floorplan.def; \
	  $(MAKE) --no-print-directory layout-def DEF_ODB=$($(level)_RESULTS)/2_floorplan.odb \
	    DEF_OUT=$(MEASURE_DIR)/area/$(level)_2_floorplan.def || status=1; \
	  $(PYTHON) scripts/area_report.py --level $(level) \
	    --stage floorplan=$(MEASURE_DIR)/area/$(level)_2_floorplan.def \
	    --stage final=$($(level)_RESULTS)/6_final.def \
	    $(foreach block,$($(level)_BLOCKS),--lef $(call block_view,$(block),.lef)) > $$report || status=1; \
	  $(PYTHON) scripts/vt_share.py $($(level)_RESULTS)/6_final.v >> $$report || status=1; \
	  echo "$(level)"; cat $$report;) \
	exit $$status

# ---------------------------------------------------------------------------
# Static drop of both levels together
# ---------------------------------------------------------------------------

IR_BLOCK = $(firstword $(khe_top_BLOCKS))

measure-ir:
	mkdir -p $(MEASURE_DIR)/ir
	@status=0; \
	$(PYTHON) scripts/ir_total.py --master $(IR_BLOCK) \
	  --block-run $($(IR_BLOCK)_SIGNOFF_RUN) --block-layout $($(IR_BLOCK)_RESULTS)/6_final.def \
	  --block-lef $(call block_view,$(IR_BLOCK),.lef) \
	  --top-run $(khe_top_SIGNOFF_RUN) --top-layout $(khe_top_RESULTS)/6_final.def \
	  > $(MEASURE_DIR)/ir/ir_total.rpt || status=1; \
	cat $(MEASURE_DIR)/ir/ir_total.rpt; \
	exit $$status

# ---------------------------------------------------------------------------
# Layer RC and slack shifts (requirements 6 and 7)
# ---------------------------------------------------------------------------

# Each level's estimate comes from its routed database and its global
# routes; sign-off's extraction is the reference, and the flow's own
# extraction is compared for information. The record is written even when
# a level misses a limit.
measure-rc:
	mkdir -p $(MEASURE_DIR)/rc
	@status=0; \
	$(foreach level,$(MEASURE_LEVELS),\
	  rm -f $(MEASURE_DIR)/rc/$(level)_estimate.spef $(MEASURE_DIR)/rc/$(level)_lengths.txt \
	    $(MEASURE_DIR)/rc/$(level).json; \
	  RC_ODB=$($(level)_RESULTS)/6_final.odb RC_LIBS="$(KIT_SLOW_LIB_FILES) $(foreach block,$($(level)_BLOCKS),$(call block_view,$(block),_slow.lib))" \
	    RC_SETTINGS=$(MEASURE_RC_SETTINGS) RC_ESTIMATE=$(MEASURE_DIR)/rc/$(level)_estimate.spef \
	    RC_LENGTHS=$(MEASURE_DIR)/rc/$(level)_lengths.txt RC_LOG=$(MEASURE_DIR)/rc/$(level).log \
	    $(MAKE) --no-print-directory measure-rc-session || status=1; \
	  $(PYTHON) scripts/rc_compare.py --level $(level) \
	    --estimate $(MEASURE_DIR)/rc/$(level)_estimate.spef \
	    --extracted $($(level)_SIGNOFF_RUN)/parasitics/SS.spef \
	    --flow-extracted $($(level)_RESULTS)/6_final.spef \
	    --lengths $(MEASURE_DIR)/rc/$(level)_lengths.txt --settings $(MEASURE_RC_SETTINGS) \
	    --stage-summary $($(level)_REPORTS)/stage_summary.rpt \
	    --place-report $($(level)_REPORTS)/place_repair.rpt --config flow/$(level)/config.mk \
	    --signoff $($(level)_SIGNOFF_RUN)/report.json --layout $($(level)_RESULTS)/6_final.def \
	    --json $(MEASURE_DIR)/rc/$(level).json || status=1;) \
	$(PYTHON) scripts/rc_record.py --out runs/rc_and_slack_shift.rst \
	  $(foreach level,$(MEASURE_LEVELS),--level $(level)=$(MEASURE_DIR)/rc/$(level).json) || status=1; \
	exit $$status

.PHONY: measure-rc-session
measure-rc-session:
	$(call layout_script,$(ROOT)/scripts/rc_estimate.tcl,$(RC_LOG))
