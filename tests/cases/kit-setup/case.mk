# ===========================================================================
# case.mk : kit set-up rules on the installed platform and a fragment
# ===========================================================================

TEST_CASES += kit-setup

# Each input is the project's own set-up with one argument changed, since
# argparse keeps the last value given
kit_setup_work  = $(TEST_DIR)/kit-setup
kit_setup_check = $(PYTHON) $(ROOT)/flow/kit/kit_setup.py $(KIT_ARGS) --out $(kit_setup_work)

# The cell rules are run on a typed-in platform fragment, each bad input a
# copy of it with one file edited
kit_setup_fragment = $(ROOT)/tests/cases/kit-setup/platform
kit_setup_copies   = $(TEST_DIR)/kit-setup-fragment
kit_setup_copy     = rm -rf $(kit_setup_copies)/$(1) && mkdir -p $(kit_setup_copies)/$(1) && \
                     cp -r $(kit_setup_fragment) $(kit_setup_copies)/$(1)/platform
kit_setup_variant  = $(call kit_setup_copy,$(1)) && sed -i '$(3)' $(kit_setup_copies)/$(1)/platform/$(2)
kit_setup_on       = $(PYTHON) $(ROOT)/flow/kit/kit_setup.py --platform-dir $(kit_setup_copies)/$(1)/platform \
                     --out $(kit_setup_copies)/$(1)/out --vt LVT RVT --level khe_slice:M6 khe_top:M7

# Fragment outputs
kit_setup_barred = DFFHQNx2_ASAP7_75t_R DFFHQx4_ASAP7_75t_L ICGx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L SDFLx1_ASAP7_75t_R
kit_setup_twins  = DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFLQNx1_ASAP7_75t_R SDFLx1_ASAP7_75t_R
kit_setup_good   = $(call kit_setup_copy,fragment) && $(call kit_setup_on,fragment) && \
  printf '%s\n' $(kit_setup_barred) | diff - $(kit_setup_copies)/fragment/out/dont_use_cells.txt && \
  printf '%s %s\n' $(kit_setup_twins) | diff - $(kit_setup_copies)/fragment/out/scan_map.txt && \
  grep -Eq "^flops without twin +DFFLQx4_ASAP7_75t_L$$" $(kit_setup_copies)/fragment/out/summary.txt

.PHONY: test-kit-setup
test-kit-setup:
	@rm -rf $(kit_setup_work) $(kit_setup_copies)
	@$(call expect_pass,kit-setup,$(kit_setup_check) && grep -Eq "^KIT_KHE_SLICE_MAX_ROUTING_LAYER +=  *M6$$" $(kit_setup_work)/kit.mk)

# Slice routed up to M8, above the platform's top routing layer M7
	@$(call expect_fail,kit-setup-above-kit,$(kit_setup_check) --level khe_slice:M8 khe_top:M7,^kit: layer M8 of level khe_slice is above the kit.s M7)
# Slice routed up to M4, the lowest clock layer, which leaves it no clock layers
	@$(call expect_fail,kit-setup-no-clock-layers,$(kit_setup_check) --level khe_slice:M4 khe_top:M7,^kit: layer M4 of level khe_slice leaves no clock layers)
# SRAM that the platform has no views of
	@$(call expect_fail,kit-setup-macro,$(kit_setup_check) --macro fakeram_256x64 fakeram_256x96,^kit: no view .*fakeram_256x96.lib for macro fakeram_256x96)
# Threshold voltage that the platform does not have
	@$(call expect_fail,kit-setup-vt,$(kit_setup_check) --vt LVT RVT SLVT ULVT,^kit: input .*_28_UL_.*\.lef is missing|^kit: no ULVT cells)

# Fragment whose barred flop has no twin and whose flop DFFLQx4 has no QN output
	@$(call expect_pass,kit-setup-fragment,$(kit_setup_good))
# Fragment without DFFHQx4, which the project adds to the don't-use list
	@$(call expect_fail,kit-setup-dont-use-no-match,$(call kit_setup_variant,dont-use-no-match,fragment_ss.lib,s/DFFHQx4_ASAP7_75t_L/DFFHQx3_ASAP7_75t_L/) && $(call kit_setup_on,dont-use-no-match),^kit: don.t-use pattern DFFHQx4_ASAP7_75t_\* matches no kit cell)
# Clock buffer BUFx8 missing from the slow library
	@$(call expect_fail,kit-setup-clock-buffer-missing,$(call kit_setup_variant,clock-buffer-missing,fragment_ss.lib,s/BUFx8_ASAP7_75t_L/BUFx6f_ASAP7_75t_L/) && $(call kit_setup_on,clock-buffer-missing),^kit: buffer BUFx8_ASAP7_75t_L is not in the kit)
# Hold buffers barred by the platform's own don't-use list
	@$(call expect_fail,kit-setup-hold-buffer-barred,$(call kit_setup_variant,hold-buffer-barred,config.mk,s/^export DONT_USE_CELLS .*/& BUFx2_*/) && $(call kit_setup_on,hold-buffer-barred),^kit: buffer BUFx2_ASAP7_75t_R is on the don.t-use list)
# Scan twin of DFFHQNx1 at RVT only, where the flop is LVT
	@$(call expect_fail,kit-setup-scan-twin-vt,$(call kit_setup_variant,scan-twin-vt,fragment_ss.lib,s/SDFHx1_ASAP7_75t_L/SDFHx1_ASAP7_75t_R/) && $(call kit_setup_on,scan-twin-vt),^kit: flop DFFHQNx1_ASAP7_75t_L has no scan twin SDFHx1_ASAP7_75t_L)
# Scan twin of DFFLQNx1 in another drive strength only
	@$(call expect_fail,kit-setup-scan-twin-size,$(call kit_setup_variant,scan-twin-size,fragment_ss.lib,s/SDFLx1_ASAP7_75t_R/SDFLx2_ASAP7_75t_R/) && $(call kit_setup_on,scan-twin-size),^kit: flop DFFLQNx1_ASAP7_75t_R has no scan twin SDFLx1_ASAP7_75t_R)
# Flop DFFHQNx2 no longer barred, which makes its missing twin count
	@$(call expect_fail,kit-setup-scan-twin-unbarred,$(call kit_setup_variant,scan-twin-unbarred,config.mk,s/ DFFHQNx2_\*$$//) && $(call kit_setup_on,scan-twin-unbarred),^kit: flop DFFHQNx2_ASAP7_75t_R has no scan twin SDFHx2_ASAP7_75t_R)
