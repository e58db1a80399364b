# ===========================================================================
# case.mk : kit set-up rules on the installed platform
# ===========================================================================

TEST_CASES += kit-setup

# Each input is the project's own set-up with one argument changed, since
# argparse keeps the last value given
kit_setup_work  = $(TEST_DIR)/kit-setup
kit_setup_check = $(PYTHON) $(ROOT)/flow/kit/kit_setup.py $(KIT_ARGS) --out $(kit_setup_work)

.PHONY: test-kit-setup
test-kit-setup:
	@rm -rf $(kit_setup_work)
	@$(call expect_pass,kit-setup,$(kit_setup_check) && grep -Eq "^KIT_KHE_SLICE_MAX_ROUTING_LAYER +=  *M6$$" $(kit_setup_work)/kit.mk)

# Slice routed up to M8, above the platform's top routing layer M7
	@$(call expect_fail,kit-setup-above-kit,$(kit_setup_check) --level khe_slice:M8 khe_top:M7,^kit: layer M8 of level khe_slice is above the kit.s M7)
# Slice routed up to M4, the lowest clock layer, which leaves it no clock layers
	@$(call expect_fail,kit-setup-no-clock-layers,$(kit_setup_check) --level khe_slice:M4 khe_top:M7,^kit: layer M4 of level khe_slice leaves no clock layers)
# SRAM that the platform has no views of
	@$(call expect_fail,kit-setup-macro,$(kit_setup_check) --macro fakeram_256x64 fakeram_256x96,^kit: no view .*fakeram_256x96.lib for macro fakeram_256x96)
# Threshold voltage that the platform does not have
	@$(call expect_fail,kit-setup-vt,$(kit_setup_check) --vt LVT RVT SLVT ULVT,^kit: input .*_28_UL_.*\.lef is missing|^kit: no ULVT cells)
