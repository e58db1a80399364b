# ===========================================================================
# tools.mk : synthesis, layout, simulation and equivalence tools
# ===========================================================================

SYNTH_EXE  ?= $(shell command -v gatesyn)
PNR_EXE    ?= $(shell command -v laypnr)
SIM_EXE    ?= $(shell command -v poppy)
EQUIV_EXE  ?= $(shell command -v eqcheck)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# $(call synthesize,TOP,SDC,OUT_DIR,RTL_FILES,RESETS,BLOCKS,BLOCK_LIBS)
define synthesize
	@test -x "$(SYNTH_EXE)" || { echo "synthesis tool not found"; exit 1; }
	mkdir -p $(3)
	SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_OUT=$(3) SYNTH_RTL="$(4)" \
	  SYNTH_RESETS="$(5)" SYNTH_BLOCKS="$(6)" SYNTH_BLOCK_LIBS="$(7)" \
	  KIT_DIR=$(KIT_DIR) SYNTH_THREADS=$(NUM_CORES) \
	  $(SYNTH_EXE) --run-record $(3)/run.json $(ROOT)/tools/synth.tcl \
	  > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
	grep -E "FLOW-04[0-9]|PROOF-001" $(3)/synth.log
endef

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The stock flow runs its stages on the layout tool given here, with the
# tool's options for a repair held to its margins and for a clock tree
# built for balance alone, without skew spent on data paths
LAYOUT_TOOL_FILES = tools/layout_repair.tcl
LAYOUT_TOOL_ARGS  = OPENROAD_EXE=$(PNR_EXE) LAYOUT_TOOL_REPAIR=$(ROOT)/tools/layout_repair.tcl \
                    LAYOUT_TOOL_BALANCED_TREE=-no_timing

# $(call layout_script,SCRIPT,LOG): one session of the layout tool
define layout_script
	@test -x "$(PNR_EXE)" || { echo "layout tool not found"; exit 1; }
	$(PNR_EXE) -threads $(NUM_CORES) -no_init -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# ---------------------------------------------------------------------------
# Equivalence check
# ---------------------------------------------------------------------------

include tools/equiv.mk
