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

# Layer values of the estimates before extraction, the level's own table
# as the flow takes it; MEASURE_RC_SETTINGS (every level) or
# LEVEL_RC_SETTINGS gives others, such as the platform's stock values
rc_settings = $(or $($(1)_RC_SETTINGS),$(MEASURE_RC_SETTINGS),$(ROOT)/flow/$(1)/layer_rc.tcl)

# $(call signoff_corner,CORNER): sign-off's name of a corner
signoff_corner = $(if $(filter slow,$(1)),SS,FF)

# $(call signoff_current,LEVEL): empty when the level's sign-off run judged
# its present layout, else the reason
signoff_current = $(shell $(PYTHON) scripts/signoff_run.py $($(1)_SIGNOFF_RUN) $($(1)_RESULTS)/6_final.def)

# $(call measure_spef,LEVEL,CORNER): sign-off's extraction of the level at
# the corner where that run judged the present layout, else the flow's own
measure_spef = $(firstword $(if $(call signoff_current,$(1)),,$(wildcard \
                 $($(1)_SIGNOFF_RUN)/parasitics/$(call signoff_corner,$(2)).spef)) $($(1)_RESULTS)/6_final.spef)

.PHONY: measure measure-flat measure-flat-session measure-flat-view-session measure-area measure-ir measure-rc

# Every measurement runs, and the target fails if any of them failed
measure:
	@status=0; \
	for target in measure-flat measure-area measure-ir measure-rc measure-xcapture measure-tree; do \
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
  $(MAKE) --no-print-directory measure-flat-session && \
  $(if $(FLAT_BLOCK),$(call flat_view_session,$(1)))

# $(call flat_view_session,CORNER): the top alone with the block's views, as
# its own flow and sign-off time it, for the same boundary paths
flat_view_session = \
  FLAT_CORNER=$(1) FLAT_OUT=$(FLAT_DIR) FLAT_VIEW_BLOCK=$(FLAT_BLOCK) \
  FLAT_VIEW_DB=$($(FLAT_LEVEL)_RESULTS)/6_final.odb \
  FLAT_VIEW_SPEF=$(call measure_spef,$(FLAT_LEVEL),$(1)) \
  FLAT_VIEW_LIBS="$(KIT_$(call uppercase,$(1))_LIB_FILES) $(call block_view,$(FLAT_BLOCK),_$(1).lib)" \
  FLAT_SDC=$($(FLAT_LEVEL)_SDC) \
  $(MAKE) --no-print-directory measure-flat-view-session &&

measure-flat:
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)
	@$(foreach corner,$(MEASURE_CORNERS),$(call flat_session,$(corner))) true
	$(PYTHON) scripts/flat_timing_report.py --flat $(FLAT_DIR) --corners $(MEASURE_CORNERS) \
	  $(if $(FLAT_BLOCK),--blocks $(FLAT_DIR)/$(firstword $(MEASURE_CORNERS))_inputs/blocks.txt) \
	  --top $(FLAT_LEVEL) --stage-summary $($(FLAT_LEVEL)_REPORTS)/stage_summary.rpt \
	  --signoff $($(FLAT_LEVEL)_SIGNOFF_RUN) --layout $($(FLAT_LEVEL)_RESULTS)/6_final.def \
	  $(if $(FLAT_BLOCK),--block-signoff $($(FLAT_BLOCK)_SIGNOFF_RUN) --block-layout $($(FLAT_BLOCK)_RESULTS)/6_final.def \
	    --block-stage-summary $($(FLAT_BLOCK)_REPORTS)/stage_summary.rpt) \
	  --report $(FLAT_DIR)/flat_timing.rpt

measure-flat-session:
	$(call layout_script,$(ROOT)/scripts/flat_timing.tcl,$(FLAT_OUT)/$(FLAT_CORNER).log)

measure-flat-view-session:
	$(call layout_script,$(ROOT)/scripts/view_timing.tcl,$(FLAT_OUT)/$(FLAT_CORNER)_view.log)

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
MEASURE_RC_DIR    ?= $(MEASURE_DIR)/rc
MEASURE_RC_RECORD ?= runs/rc_and_slack_shift.rst
MEASURE_RUN       ?=

# The fit's figures are committed with the tables that it wrote, and the
# record always carries them
RC_FIT_RECORD     ?= flow/layer_rc_fit.json

measure-rc:
	mkdir -p $(MEASURE_RC_DIR)
	@status=0; \
	$(foreach level,$(MEASURE_LEVELS),\
	  rm -f $(MEASURE_RC_DIR)/$(level)_estimate.spef $(MEASURE_RC_DIR)/$(level)_lengths.txt \
	    $(MEASURE_RC_DIR)/$(level).json; \
	  RC_ODB=$($(level)_RESULTS)/6_final.odb RC_LIBS="$(KIT_SLOW_LIB_FILES) $(foreach block,$($(level)_BLOCKS),$(call block_view,$(block),_slow.lib))" \
	    RC_SETTINGS=$(call rc_settings,$(level)) RC_ESTIMATE=$(MEASURE_RC_DIR)/$(level)_estimate.spef \
	    RC_LENGTHS=$(MEASURE_RC_DIR)/$(level)_lengths.txt RC_LOG=$(MEASURE_RC_DIR)/$(level).log \
	    $(MAKE) --no-print-directory measure-rc-session || status=1; \
	  $(PYTHON) scripts/rc_compare.py --level $(level) \
	    --estimate $(MEASURE_RC_DIR)/$(level)_estimate.spef \
	    --extracted $($(level)_SIGNOFF_RUN)/parasitics/SS.spef \
	    --flow-extracted $($(level)_RESULTS)/6_final.spef \
	    --lengths $(MEASURE_RC_DIR)/$(level)_lengths.txt --settings $(call rc_settings,$(level)) \
	    --stage-summary $($(level)_REPORTS)/stage_summary.rpt \
	    --place-report $($(level)_REPORTS)/place_repair.rpt --config flow/$(level)/config.mk \
	    --signoff $($(level)_SIGNOFF_RUN)/report.json --layout $($(level)_RESULTS)/6_final.def \
	    --json $(MEASURE_RC_DIR)/$(level).json || status=1;) \
	$(PYTHON) scripts/rc_record.py --out $(MEASURE_RC_RECORD) $(if $(MEASURE_RUN),--run "$(MEASURE_RUN)") \
	  --fit $(RC_FIT_RECORD) \
	  $(foreach level,$(MEASURE_LEVELS),--level $(level)=$(MEASURE_RC_DIR)/$(level).json) || status=1; \
	exit $$status

.PHONY: measure-rc-session
measure-rc-session:
	$(call layout_script,$(ROOT)/scripts/rc_estimate.tcl,$(RC_LOG))

# ---------------------------------------------------------------------------
# Worst paths across stages
# ---------------------------------------------------------------------------

# The ten worst setup paths of each level's repaired global route, and any
# that PATHS_ENDS_<level> adds (one start and end point a line), timed on
# the global routes, on the extracted route before the ECO and on sign-off's
# extraction, stage by stage side by side. Not part of make measure.
PATHS_DIR = $(MEASURE_DIR)/paths
paths_libs = $(KIT_SLOW_LIB_FILES) $(foreach block,$($(1)_BLOCKS),$(call block_view,$(block),_slow.lib))
paths_lefs = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(foreach block,$($(1)_BLOCKS),$(call block_view,$(block),.lef))

# $(call paths_session,LEVEL,STAGE,ENDS,SETTINGS): one session of stage_paths.tcl
paths_session = PATHS_LIBS="$(call paths_libs,$(1))" PATHS_SDC=$($(1)_RESULTS)/1_2_yosys.sdc \
  PATHS_OUT=$(PATHS_DIR)/$(1)/$(2) PATHS_ENDS=$(3) PATHS_LOG=$(PATHS_DIR)/$(1)/$(2).log $(4) \
  $(MAKE) --no-print-directory measure-paths-session

.PHONY: measure-paths measure-paths-session
measure-paths:
	$(foreach level,$(MEASURE_LEVELS),\
	  rm -rf $(PATHS_DIR)/$(level) && mkdir -p $(PATHS_DIR)/$(level) && \
	  $(call paths_session,$(level),worst,,PATHS_DB=$($(level)_RESULTS)/5_1_grt.odb PATHS_RC=$(call rc_settings,$(level))) && \
	  cat $(PATHS_DIR)/$(level)/worst/ends.txt $(PATHS_ENDS_$(level)) > $(PATHS_DIR)/$(level)/ends.txt && \
	  $(call paths_session,$(level),grt,$(PATHS_DIR)/$(level)/ends.txt,\
	    PATHS_DB=$($(level)_RESULTS)/5_1_grt.odb PATHS_RC=$(call rc_settings,$(level))) && \
	  $(call paths_session,$(level),route,$(PATHS_DIR)/$(level)/ends.txt,PATHS_LEFS="$(call paths_lefs,$(level))" \
	    PATHS_DEF=$($(level)_RESULTS)/5_route_extracted.def PATHS_SPEF=$($(level)_RESULTS)/5_route_extracted.spef) && \
	  $(call paths_session,$(level),signoff,$(PATHS_DIR)/$(level)/ends.txt,PATHS_LEFS="$(call paths_lefs,$(level))" \
	    PATHS_DEF=$($(level)_RESULTS)/6_final.def PATHS_SPEF=$($(level)_SIGNOFF_RUN)/parasitics/SS.spef) && \
	  $(PYTHON) scripts/stage_paths.py --out $(PATHS_DIR)/$(level).txt \
	    --stage grt=$(PATHS_DIR)/$(level)/grt:$(PATHS_DIR)/$(level)/grt/estimate.spef \
	    --stage route=$(PATHS_DIR)/$(level)/route:$($(level)_RESULTS)/5_route_extracted.spef \
	    --stage signoff=$(PATHS_DIR)/$(level)/signoff:$($(level)_SIGNOFF_RUN)/parasitics/SS.spef &&) true

measure-paths-session:
	$(call layout_script,$(ROOT)/scripts/stage_paths.tcl,$(PATHS_LOG))

# ---------------------------------------------------------------------------
# Layer RC fit
# ---------------------------------------------------------------------------

# Each level's table is fitted to the extraction that its sign-off run timed
# with, at SS, on the same routed database as the estimates. RC_FIT_ARGS may
# add estimates made otherwise (--alternative LEVEL:MODEL=SPEF) to be scored.
RC_FIT_DIR ?= $(BUILD)/rcfit
khe_slice_RC_FIT_RUN ?= the sign-off run of B1, release 1.1 rebuilt with release run R3's layout
khe_top_RC_FIT_RUN   ?= the sign-off run of B1, release 1.1 rebuilt with release run R3's layout

.PHONY: rc-fit rc-fit-session
rc-fit:
	mkdir -p $(RC_FIT_DIR)
	$(foreach level,$(MEASURE_LEVELS),\
	  rm -rf $(RC_FIT_DIR)/$(level) && \
	  RC_ODB=$($(level)_RESULTS)/6_final.odb RC_LIBS="$(KIT_SLOW_LIB_FILES) $(foreach block,$($(level)_BLOCKS),$(call block_view,$(block),_slow.lib))" \
	    RC_MAX_LAYER=$(KIT_$(call uppercase,$(level))_MAX_ROUTING_LAYER) RC_PROBES=$(RC_FIT_DIR)/$(level) \
	    RC_LOG=$(RC_FIT_DIR)/$(level).log \
	    $(MAKE) --no-print-directory rc-fit-session &&) true
	$(PYTHON) scripts/rc_fit.py --stock $(KIT_PLATFORM_DIR)/setRC.tcl --json $(RC_FIT_RECORD) \
	  $(foreach level,$(MEASURE_LEVELS),--level $(level) --probes $(RC_FIT_DIR)/$(level) \
	    --extracted $($(level)_SIGNOFF_RUN)/parasitics/SS.spef --cuts $($(level)_SIGNOFF_RUN)/parasitics/SS.tcl \
	    --database $($(level)_RESULTS)/6_final.odb --layout $($(level)_RESULTS)/6_final.def \
	    --source "$($(level)_RC_FIT_RUN)" \
	    --table flow/$(level)/layer_rc.tcl) $(RC_FIT_ARGS)

rc-fit-session:
	$(call layout_script,$(ROOT)/scripts/rc_fit_lengths.tcl,$(RC_LOG))

# ---------------------------------------------------------------------------
# Unknown SRAM data in capture
# ---------------------------------------------------------------------------

# Registers of the routed slice whose next state follows SRAM read data with
# the capture mode's constants held. Every SRAM wrapper must give test data
# in scan mode, so the target fails on any register.
XCAPTURE_DIR       = $(MEASURE_DIR)/xcapture
XCAPTURE_CONSTANTS = scan_mode=1 scan_en=0

.PHONY: measure-xcapture
measure-xcapture:
	mkdir -p $(XCAPTURE_DIR)
	$(PYTHON) scripts/sram_xcapture.py --netlist $(khe_slice_RESULTS)/6_final.v \
	  $(foreach lib,$(KIT_SLOW_LIB_FILES),--liberty $(lib)) \
	  $(foreach constant,$(XCAPTURE_CONSTANTS),--constant $(constant)) --max-registers 0 \
	  --report $(XCAPTURE_DIR)/khe_slice.rpt --list $(XCAPTURE_DIR)/khe_slice.list

# ---------------------------------------------------------------------------
# Track use in the spine
# ---------------------------------------------------------------------------

# Drawn track use per layer in the top's spine, against the tracks that the
# supply straps leave and the global router's capacity under the top's own
# adjustments; not part of make measure
SPINE_DIR    = $(MEASURE_DIR)/spine
SPINE_LAYERS = M2 M3 M4 M5 M6 M7
spine_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/khe_top/config.mk)

.PHONY: measure-spine
measure-spine:
	mkdir -p $(SPINE_DIR)
	set -- $(call spine_setting,GRT_LAYER_ADJUSTMENTS); overrides=""; \
	while [ $$# -ge 2 ]; do overrides="$$overrides --adjustment $$1 $$2"; shift 2; done; \
	$(PYTHON) scripts/region_tracks.py --def $(khe_top_RESULTS)/6_final.def --tech-lef $(KIT_TECH_LEF) \
	  --spine $(firstword $(khe_top_BLOCKS)) $(call block_view,$(firstword $(khe_top_BLOCKS)),.lef) \
	  --layers $(SPINE_LAYERS) \
	  $(foreach layer,$(SPINE_LAYERS),--adjustment $(layer) $(call spine_setting,GRT_LAYER_ADJUSTMENT)) $$overrides \
	  --report $(SPINE_DIR)/khe_top.rpt

# M6 tracks that each slice leaves free over its height in the routed top,
# and those of them that the top's signal wires take
SLICE_TRACKS_LEF  ?= $(call block_view,khe_slice,.lef)
SLICE_TRACKS_GRID ?= $(call block_view,khe_slice,_reserved.txt)

.PHONY: measure-slice-tracks
measure-slice-tracks:
	mkdir -p $(SPINE_DIR)
	$(PYTHON) scripts/slice_tracks.py --def $(khe_top_RESULTS)/6_final.def --tech-lef $(KIT_TECH_LEF) \
	  --lef $(SLICE_TRACKS_LEF) --grid $(SLICE_TRACKS_GRID) --master khe_slice --layer $(khe_slice_RESERVED_LAYER) \
	  --report $(SPINE_DIR)/khe_top_slice_tracks.rpt

# ---------------------------------------------------------------------------
# SRAM read paths
# ---------------------------------------------------------------------------

# Worst setup path from each SRAM of the routed slice, on sign-off's SS
# extraction in the functional mode
READ_PATHS_DIR = $(MEASURE_DIR)/read_paths

.PHONY: measure-read-paths
measure-read-paths:
	mkdir -p $(READ_PATHS_DIR)
	READ_PATHS_LIBS="$(KIT_SLOW_LIB_FILES)" READ_PATHS_ODB=$(khe_slice_RESULTS)/6_final.odb \
	  READ_PATHS_SPEF=$(khe_slice_SIGNOFF_RUN)/parasitics/SS.spef READ_PATHS_SDC=constraints/khe_slice_func.sdc \
	  READ_PATHS_REPORT=$(READ_PATHS_DIR)/khe_slice.rpt \
	  $(PNR_EXE) -no_init -exit scripts/sram_read_paths.tcl

# ---------------------------------------------------------------------------
# Loss from placement to the built tree (requirement 7)
# ---------------------------------------------------------------------------

# The worst paths that the top's clock tree stage found on its built tree,
# before repair, timed again on the top's placement with the constraints of
# the placement, so that their loss splits into launch, data and capture
TREE_DIR = $(MEASURE_DIR)/tree
khe_top_CLOCK_TREE = $(shell $(PYTHON) scripts/block_clock_lead.py --lib $(call block_view,khe_slice,_slow.lib) --pin clk --slew 20)

.PHONY: measure-tree measure-tree-session
measure-tree:
	mkdir -p $(TREE_DIR)
	cp $(khe_top_REPORTS)/cts_tree_groups.rpt $(TREE_DIR)/khe_top_groups.rpt
	TREE_LIBS="$(KIT_SLOW_LIB_FILES) $(call block_view,khe_slice,_slow.lib)" \
	  TREE_DB=$(khe_top_RESULTS)/3_place.odb TREE_RC=$(call rc_settings,khe_top) TREE_SDC=$(khe_top_SDC) \
	  TREE_PATHS=$(khe_top_REPORTS)/cts_built_paths.txt TREE_REPORT=$(TREE_DIR)/khe_top_loss.rpt \
	  BLOCK_CLOCK_LEAD="*.u_slice/clk $(word 2,$(khe_top_CLOCK_TREE))" \
	  $(MAKE) --no-print-directory measure-tree-session
	cat $(TREE_DIR)/khe_top_groups.rpt $(TREE_DIR)/khe_top_loss.rpt

measure-tree-session:
	$(call layout_script,$(ROOT)/scripts/tree_loss.tcl,$(TREE_DIR)/khe_top_loss.log)
