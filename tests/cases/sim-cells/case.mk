# ===========================================================================
# case.mk : LVT and SLVT cell models for netlist simulation
# ===========================================================================

TEST_CASES += sim-cells

sim_cells_inputs = $(ROOT)/tests/cases/sim-cells
sim_cells_check  = $(PYTHON) $(ROOT)/scripts/sim_cells.py --models $(SIM_CELL_MODELS) \
                   --sources $(addprefix $(ROOT)/,$(SIM_MACRO_MODELS)) --out $(TEST_DIR)/sim-cells/cells_vt.v --netlists

.PHONY: test-sim-cells
test-sim-cells:
	@$(call expect_pass,sim-cells,$(sim_cells_check) $(sim_cells_inputs)/slice.v && grep -q "^module SDFHx1_ASAP7_75t_SL " $(TEST_DIR)/sim-cells/cells_vt.v)

# Two-bit LVT flop, for which the kit has no model
	@$(call expect_fail,sim-cells-multibit,$(sim_cells_check) $(sim_cells_inputs)/multibit.v,^FAIL sim_cells: no model for 1 cell types: DFFHQNV2Xx1_ASAP7_75t_L)
# SRAM without a model among the sources
	@$(call expect_fail,sim-cells-other-sram,$(sim_cells_check) $(sim_cells_inputs)/other_sram.v,^FAIL sim_cells: no model for 1 cell types: fakeram_512x8)
# Netlist without cell instances
	@$(call expect_fail,sim-cells-empty,$(sim_cells_check) $(sim_cells_inputs)/empty.v,^FAIL sim_cells: no cell instances found)
