# ===========================================================================
# case.mk : clock insertion delay of a block's timing view
# ===========================================================================

TEST_CASES += block-clock-lead

block_clock_lead_inputs = $(ROOT)/tests/cases/block-clock-lead
block_clock_lead_check  = $(PYTHON) $(ROOT)/scripts/block_clock_lead.py --pin clk

# At 15 ps the max path reads 126 ps, halfway between 124 and 128, and the
# min path at an ideal edge 100 ps, so the lead is 26 ps
.PHONY: test-block-clock-lead
test-block-clock-lead:
	@$(call expect_pass,block-clock-lead,$(block_clock_lead_check) --slew 15 --lib $(block_clock_lead_inputs)/block.lib \
	  | grep -Eq '^126\.0 26\.0$$')
# Beyond the table the last segment is extended: 136 + 0.4 x 20 at 60 ps
	@$(call expect_pass,block-clock-lead-beyond,$(block_clock_lead_check) --slew 60 --lib $(block_clock_lead_inputs)/block.lib \
	  | grep -Eq '^144\.0 44\.0$$')

# No max clock tree path on the pin
	@$(call expect_fail,block-clock-lead-no-max,$(block_clock_lead_check) --slew 15 --lib $(block_clock_lead_inputs)/no_max_path.lib,pin clk has no max_clock_tree_path arc)
# The table's template is missing
	@$(call expect_fail,block-clock-lead-no-template,$(block_clock_lead_check) --slew 15 --lib $(block_clock_lead_inputs)/no_template.lib,no template slew_table)
# No pin of that name
	@$(call expect_fail,block-clock-lead-no-pin,$(block_clock_lead_check) --slew 15 --lib $(block_clock_lead_inputs)/no_clock_pin.lib,no pin clk in the library)
# View that does not exist
	@$(call expect_fail,block-clock-lead-missing,$(block_clock_lead_check) --slew 15 --lib $(block_clock_lead_inputs)/missing.lib,cannot read .*missing.lib)
