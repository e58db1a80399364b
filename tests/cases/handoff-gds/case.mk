# ===========================================================================
# case.mk : hand-off layout read back against its abstract
# ===========================================================================

TEST_CASES += handoff-gds

# The layouts are CIF text, which the reader takes like GDS, so that the
# inputs stay readable
handoff_gds_inputs = $(ROOT)/tests/cases/handoff-gds
handoff_gds_check  = $(PYTHON) $(ROOT)/scripts/handoff_gds.py --top khe_slice --lef $(handoff_gds_inputs)/khe_slice.lef --gds

.PHONY: test-handoff-gds
test-handoff-gds:
	@$(call expect_pass,handoff-gds,$(handoff_gds_check) $(handoff_gds_inputs)/khe_slice.cif)

# Outline 0.5 um lower than the abstract
	@$(call expect_fail,handoff-gds-short,$(handoff_gds_check) $(handoff_gds_inputs)/short.cif,spans 20.000 x 29.500 um$(comma) the abstract 20.000 x 30.000 um)
# Stray cell beside the slice, a second top cell
	@$(call expect_fail,handoff-gds-two-tops,$(handoff_gds_check) $(handoff_gds_inputs)/two_tops.cif,has top cells \[.khe_slice.$(comma) .khe_slice_fill.\])
# Top cell named khe_slice_routed
	@$(call expect_fail,handoff-gds-renamed,$(handoff_gds_check) $(handoff_gds_inputs)/renamed.cif,has top cells \[.khe_slice_routed.\]$(comma) not khe_slice alone)
# Abstract of another block only
	@$(call expect_fail,handoff-gds-other-lef,$(PYTHON) $(ROOT)/scripts/handoff_gds.py --top khe_slice --lef $(handoff_gds_inputs)/other.lef --gds $(handoff_gds_inputs)/khe_slice.cif,other.lef gives no size for khe_slice)
# Layout that does not exist
	@$(call expect_fail,handoff-gds-no-layout,$(handoff_gds_check) $(handoff_gds_inputs)/absent.cif,Unable to open file)
