# ===========================================================================
# equiv.mk : eqcheck proof of the placed slice against its RTL
# ===========================================================================

EQUIV_BUDGET_S ?= 1200

# The last database of the flow that CI runs, and the check's own folder
khe_slice_EQUIV_ODB      ?= $(khe_slice_RESULTS)/3_place.odb
khe_slice_EQUIV_DIR      ?= $(khe_slice_DIR)/equiv

khe_slice_CLOCKS          = clk
khe_slice_EQUIV_CONSTANTS = scan_en=0
khe_slice_SCAN_OUTPUTS    = scan_out

# $(1) level name. The proof reads the database and the RTL as they stand,
# so a layout older than the RTL fails here.
define equiv_rules

.PHONY: $(1)-equiv
$(1)-equiv:
	@test -f $$($(1)_EQUIV_ODB) || { echo "no $$($(1)_EQUIV_ODB): run make $(1)-place first"; exit 1; }
	EQUIV_TOP=$(1) \
	  EQUIV_ODB=$$($(1)_EQUIV_ODB) \
	  EQUIV_DIR=$$($(1)_EQUIV_DIR) \
	  EQUIV_RTL="$$(RTL_FILES)" \
	  EQUIV_LIBS="$$(KIT_SLOW_LIB_FILES)" \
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
