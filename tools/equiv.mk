# ===========================================================================
# equiv.mk : eqcheck proofs of the layouts against their RTL
# ===========================================================================

EQUIV_BUDGET_S ?= 1200

# The last database of the flow that CI runs, and the check's own folder
khe_slice_EQUIV_ODB      ?= $(khe_slice_RESULTS)/3_place.odb
khe_slice_EQUIV_DIR      ?= $(khe_slice_DIR)/equiv

khe_slice_CLOCKS          = clk
khe_slice_EQUIV_CONSTANTS = scan_en=0
khe_slice_SCAN_OUTPUTS    = scan_out
khe_slice_EQUIV_RTL       = $(khe_slice_RTL_FILES)
khe_slice_EQUIV_LIBS      = $(KIT_SLOW_LIB_FILES)

# The top is proved on its routed layout, with each slice a cell of its
# timing view. The slices' own modules stay out of the reference, so that
# it holds them as the same cell.
khe_top_EQUIV_ODB        ?= $(khe_top_RESULTS)/6_final.odb
khe_top_EQUIV_DIR        ?= $(khe_top_DIR)/equiv
khe_top_CLOCKS            = clk hclk
khe_top_EQUIV_CONSTANTS   = scan_en=0 scan_mode=0
khe_top_SCAN_OUTPUTS      = scan_out
khe_top_EQUIV_RTL         = $(filter-out $(filter-out %_pkg.sv rtl/khe_clock_gate.sv,$(khe_slice_RTL_FILES)),$(khe_top_RTL_FILES))
khe_top_EQUIV_LIBS        = $(KIT_SLOW_LIB_FILES) $(call block_view,khe_slice,_slow.lib)

# $(1) level name. The proof reads the database and the RTL as they stand,
# so a layout older than the RTL fails here.
define equiv_rules

.PHONY: $(1)-equiv
$(1)-equiv:
	@test -f $$($(1)_EQUIV_ODB) || { echo "no $$($(1)_EQUIV_ODB): build the level's layout first"; exit 1; }
	EQUIV_TOP=$(1) \
	  EQUIV_ODB=$$($(1)_EQUIV_ODB) \
	  EQUIV_DIR=$$($(1)_EQUIV_DIR) \
	  EQUIV_RTL="$$($(1)_EQUIV_RTL)" \
	  EQUIV_LIBS="$$($(1)_EQUIV_LIBS)" \
	  EQUIV_HINTS=$$($(1)_DIR)/synth/stages \
	  EQUIV_CLOCKS="$$($(1)_CLOCKS)" \
	  EQUIV_CONSTANTS="$$($(1)_EQUIV_CONSTANTS)" \
	  EQUIV_REMOVE_PORTS="$$($(1)_SCAN_OUTPUTS)" \
	  EQUIV_BUDGET_S=$$(EQUIV_BUDGET_S) \
	  EQUIV_THREADS=$$(NUM_CORES) \
	  SYNTH_EXE=$$(SYNTH_EXE) PNR_EXE=$$(PNR_EXE) EQUIV_EXE=$$(EQUIV_EXE) \
	  bash $$(ROOT)/tools/equiv.sh

endef

$(eval $(call equiv_rules,khe_slice))
$(eval $(call equiv_rules,khe_top))

# ---------------------------------------------------------------------------
# Synthesized netlist against an earlier one
# ---------------------------------------------------------------------------

# EQUIV_GOLDEN_NETLIST names the earlier netlist, such as a release's
# synthesized top; the registers must pair one to one by name.
khe_top_EQUIV_SYNTH_DIR ?= $(khe_top_DIR)/equiv_synth

.PHONY: khe_top-equiv-synth
khe_top-equiv-synth: khe_top-synth
	@test -n "$(EQUIV_GOLDEN_NETLIST)" || { echo "EQUIV_GOLDEN_NETLIST is not set"; exit 1; }
	EQUIV_TOP=khe_top EQUIV_GOLDEN=$(EQUIV_GOLDEN_NETLIST) EQUIV_CANDIDATE=$(khe_top_DIR)/synth/khe_top.v \
	  EQUIV_DIR=$(khe_top_EQUIV_SYNTH_DIR) EQUIV_LIBS="$(khe_top_EQUIV_LIBS)" \
	  EQUIV_CLOCKS="$(khe_top_CLOCKS)" EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_THREADS=$(NUM_CORES) \
	  EQUIV_EXE=$(EQUIV_EXE) bash $(ROOT)/tools/equiv_netlists.sh
