# ===========================================================================
# case.mk : static drop of the slice and the top added
# ===========================================================================

TEST_CASES += ir-total

ir_total_inputs = $(ROOT)/tests/cases/ir-total
ir_total_check  = FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(ROOT)/scripts/ir_total.py --master khe_slice \
                  --block-lef $(ir_total_inputs)/khe_slice.lef --block-layout $(ir_total_inputs)/slice/6_final.def \
                  --top-layout $(ir_total_inputs)/top/6_final.def

# Each report.json names its layout by SHA-256, so a changed layout
# needs its digest written again in the reports

# $(call ir_total_runs,BLOCK_RUN,TOP_RUN)
ir_total_runs = $(ir_total_check) --block-run $(ir_total_inputs)/runs/$(1) --top-run $(ir_total_inputs)/runs/$(2)

.PHONY: test-ir-total
test-ir-total:
	@$(call expect_pass,ir-total,$(call ir_total_runs,slice,top))

# Slice drop of 13.5 mV on VDD, 19.5 mV with the top's 6 mV at the slices
	@$(call expect_fail,ir-total-over,$(call ir_total_runs,slice_over,top),^FAIL ir_total: VDD at g_slice\[0\].u_slice: 19.50 mV)
# Top drop of 11.5 mV at a spine buffer 5 um from both slices, whose own nodes drop 5 and 4 mV
	@$(call expect_fail,ir-total-near,$(call ir_total_runs,slice,top_near),^FAIL ir_total: VDD at g_slice\[0\].u_slice: 19.50 mV)
# Slice run that judged another routed slice
	@$(call expect_fail,ir-total-stale,$(call ir_total_runs,slice_stale,top),^FAIL ir_total: .*slice_stale judged an older 6_final.def)
# Slice run with a VDD drop only
	@$(call expect_fail,ir-total-rails,$(call ir_total_runs,slice_vdd_only,top),^FAIL ir_total: the block.s rails \[.VDD.\] differ)
# Top run without a VSS figure
	@$(call expect_fail,ir-total-no-drop,$(call ir_total_runs,slice,top_no_drop),^FAIL ir_total: VSS: sign-off measured no drop)
# Top run without its VSS voltage file
	@$(call expect_fail,ir-total-no-voltages,$(call ir_total_runs,slice,top_no_vss_file),^FAIL ir_total: VSS: .*VSS.voltage.csv does not exist)
# Slice drop of 12.5 mV (1.98%) over its 1.5% share, whose own run failed it, under 3% in total
	@$(call expect_fail,ir-total-share,$(call ir_total_runs,slice_share,top),^FAIL ir_total: VDD)
