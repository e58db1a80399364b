# ===========================================================================
# case.mk : SLVT share of netlists and placed designs
# ===========================================================================

TEST_CASES += vt-share

vt_share_inputs = $(ROOT)/tests/cases/vt-share
vt_share_check  = $(PYTHON) $(ROOT)/scripts/vt_share.py

.PHONY: test-vt-share
test-vt-share:
	@$(call expect_pass,vt-share-netlist,$(vt_share_check) $(vt_share_inputs)/quarter.v)
	@$(call expect_pass,vt-share-def,$(vt_share_check) $(vt_share_inputs)/quarter.def)

# Two SLVT cells out of seven in a netlist, 28.57%
	@$(call expect_fail,vt-share-netlist-over,$(vt_share_check) $(vt_share_inputs)/over.v,^FAIL vt_share: SLVT 28.57% of 7 cells)
# Two SLVT cells out of five in a DEF, 40%
	@$(call expect_fail,vt-share-def-over,$(vt_share_check) $(vt_share_inputs)/over.def,^FAIL vt_share: SLVT 40.00% of 5 cells)
# Netlist of an SRAM and a block only
	@$(call expect_fail,vt-share-no-cells,$(vt_share_check) $(vt_share_inputs)/macros_only.v,^FAIL vt_share: no kit cells found)
# Three SLVT cells out of ten logic cells, beside ten tap, filler and decap cells
	@$(call expect_fail,vt-share-physical,$(vt_share_check) $(vt_share_inputs)/physical.def,^FAIL vt_share: SLVT 30.00% of 10 cells)
