# ===========================================================================
# case.mk : slow and fast SRAM views on typed-in fragments
# ===========================================================================

TEST_CASES += sram-views

# The flop fragments are 1.5 times slower at SS and 0.75 times at FF. Each
# bad input is a copy of the fragments with one file edited.
sram_views_fragment = $(ROOT)/tests/cases/sram-views
sram_views_work     = $(TEST_DIR)/sram-views
sram_views_copy     = rm -rf $(sram_views_work)/$(1) && mkdir -p $(sram_views_work)/$(1) && \
                      cp $(sram_views_fragment)/*.lib $(sram_views_work)/$(1)/
sram_views_variant  = $(call sram_views_copy,$(1)) && sed -i '$(3)' $(sram_views_work)/$(1)/$(2)
sram_views_swap     = $(call sram_views_copy,$(1)) && cp $(sram_views_work)/$(1)/$(2) $(sram_views_work)/$(1)/$(3)
sram_views_on       = $(PYTHON) $(ROOT)/flow/kit/sram_views.py --vt RVT --cells DFFHQNx1 \
                      --macro $(sram_views_work)/$(1)/sram_tt.lib --typical $(sram_views_work)/$(1)/cells_tt.lib \
                      --slow $(sram_views_work)/$(1)/cells_ss.lib --fast $(sram_views_work)/$(1)/cells_ff.lib \
                      --out $(sram_views_work)/$(1)/out

# Clock to output 0.200 ns scaled to 0.300 and 0.150, setup 0.040 to 0.060
# at SS and kept at FF, where scaling would loosen it
sram_views_good = $(call sram_views_copy,good) && $(call sram_views_on,good) && \
  grep -Eq "^slow delay 1.5000 " $(sram_views_work)/good/out/sram_ratios.txt && \
  grep -Eq "^fast transition 0.7500 " $(sram_views_work)/good/out/sram_ratios.txt && \
  test $$(grep -c '"0.3000, 0.3000"' $(sram_views_work)/good/out/sram_tt_slow.lib) = 4 && \
  test $$(grep -c '"0.1500, 0.1500"' $(sram_views_work)/good/out/sram_tt_fast.lib) = 4 && \
  test $$(grep -c '"0.0600, 0.0600"' $(sram_views_work)/good/out/sram_tt_slow.lib) = 2 && \
  test $$(grep -c '"0.0400, 0.0400"' $(sram_views_work)/good/out/sram_tt_fast.lib) = 2 && \
  grep -q 'values ("0.0150, 0.1500")' $(sram_views_work)/good/out/sram_tt_slow.lib && \
  grep -q 'values ("0.012, 0.012")' $(sram_views_work)/good/out/sram_tt_fast.lib && \
  grep -Eq "nom_voltage : 0.63;" $(sram_views_work)/good/out/sram_tt_slow.lib

.PHONY: test-sram-views
test-sram-views:
	@rm -rf $(sram_views_work)
	@$(call expect_pass,sram-views,$(sram_views_good))

# Slow flops taken from the fast fragment, which would loosen the slow view
	@$(call expect_fail,sram-views-slow-faster,$(call sram_views_swap,slow-faster,cells_ff.lib,cells_ss.lib) && $(call sram_views_on,slow-faster),^sram views: slow delay ratio 0.[0-9]+ is below 1)
# Fast flops taken from the slow fragment
	@$(call expect_fail,sram-views-fast-slower,$(call sram_views_swap,fast-slower,cells_ss.lib,cells_ff.lib) && $(call sram_views_on,fast-slower),^sram views: fast delay ratio 1.[0-9]+ is above 1)
# Slow table characterised at other slews
	@$(call expect_fail,sram-views-indices,$(call sram_views_variant,indices,cells_ss.lib,0$(comma)/index_1/s/"10$(comma) 40"/"10$(comma) 80"/) && $(call sram_views_on,indices),^sram views: DFFHQNx1_ASAP7_75t_R: cell_rise of QN has other indices at the corner)
# Ratio flop missing from the fast fragment
	@$(call expect_fail,sram-views-cell-missing,$(call sram_views_variant,cell-missing,cells_ff.lib,s/DFFHQNx1_ASAP7_75t_R/DFFHQNx2_ASAP7_75t_R/) && $(call sram_views_on,cell-missing),^sram views: ratio cells missing from a corner: DFFHQNx1_ASAP7_75t_R)
# SRAM output arc of a kind that the generator does not scale
	@$(call expect_fail,sram-views-arc-type,$(call sram_views_variant,arc-type,sram_tt.lib,s/timing_type : rising_edge;/timing_type : three_state_enable;/) && $(call sram_views_on,arc-type),^sram views: .*sram_tt.lib: timing type three_state_enable is not handled)
# SRAM setup table with a value that is not a number
	@$(call expect_fail,sram-views-not-number,$(call sram_views_variant,not-number,sram_tt.lib,0$(comma)/0.040$(comma) 0.040/s/0.040$(comma) 0.040/0.040$(comma) O.040/) && $(call sram_views_on,not-number),^sram views: .*rise_constraint values: .O.040. is not a number)
# SRAM fragment without a clock-to-output arc
	@$(call expect_fail,sram-views-no-output,$(call sram_views_variant,no-output,sram_tt.lib,/bus(rd_out)/$(comma)/^        }$$/d) && $(call sram_views_on,no-output),^sram views: .*sram_tt.lib: no clock-to-output arc)
