# ===========================================================================
# case.mk : stage margin record and sign-off uncertainty
# ===========================================================================

TEST_CASES += margin-record

MARGIN_RECORD_CASE = $(ROOT)/tests/cases/margin-record
MARGIN_RECORD_OUT  = $(TEST_DIR)/margin-record

# $(call margin_record_check,VARIANT): the record step of make stage-margins
# on the good constraints with the variant's files laid over them
margin_record_check = rm -rf $(MARGIN_RECORD_OUT)/$(1) && mkdir -p $(MARGIN_RECORD_OUT)/$(1)/constraints && \
  cp $(MARGIN_RECORD_CASE)/good/constraints/*.sdc $(MARGIN_RECORD_OUT)/$(1)/constraints/ && \
  $(if $(wildcard $(MARGIN_RECORD_CASE)/$(1)/constraints/*.sdc),cp $(MARGIN_RECORD_CASE)/$(1)/constraints/*.sdc $(MARGIN_RECORD_OUT)/$(1)/constraints/ &&) \
  $(PYTHON) scripts/margin_record.py --constraints $(MARGIN_RECORD_OUT)/$(1)/constraints \
    --out $(MARGIN_RECORD_OUT)/$(1)/stage_margins.rst \
    --level $(or $(wildcard $(MARGIN_RECORD_CASE)/$(1)/level.json),$(MARGIN_RECORD_CASE)/good/level.json)

.PHONY: test-margin-record
test-margin-record:
	@$(call expect_pass,margin-record-good,$(call margin_record_check,good))
# setup uncertainty of 40 ps
	@$(call expect_fail,margin-record-setup-uncertainty,$(call margin_record_check,setup-uncertainty),FAIL margin_record: khe_common\.sdc sets setup uncertainty 40 ps)
# hold uncertainty of 10 ps
	@$(call expect_fail,margin-record-hold-uncertainty,$(call margin_record_check,hold-uncertainty),FAIL margin_record: khe_common\.sdc sets hold uncertainty 10 ps)
# uncertainty written in ns
	@$(call expect_fail,margin-record-uncertainty-in-ns,$(call margin_record_check,uncertainty-in-ns),FAIL margin_record: khe_common\.sdc sets setup uncertainty 0\.03 ps)
# extra 45 ps of setup uncertainty from clk to hclk
	@$(call expect_fail,margin-record-clock-pair,$(call margin_record_check,clock-pair),FAIL margin_record: khe_top_func\.sdc sets setup uncertainty 45 ps)
# hold uncertainty whose options come before -hold
	@$(call expect_fail,margin-record-unreadable,$(call margin_record_check,unreadable),FAIL margin_record: .*khe_top_func\.sdc: unreadable uncertainty)
# constraints without any uncertainty
	@$(call expect_fail,margin-record-no-uncertainty,$(call margin_record_check,no-uncertainty),FAIL margin_record: no set_clock_uncertainty in)
# failed clock tree hold step, whose row the record shows
	@$(call expect_fail,margin-record-failed-step,$(call margin_record_check,failed-step) || \
	  { grep -E "fail$$" $(MARGIN_RECORD_OUT)/failed-step/stage_margins.rst; exit 1; },CTS_HOLD_MARGIN +hold$(comma) fast .* -1\.2 .* fail$$)
# port hold step without the margin in effect
	@$(call expect_fail,margin-record-missing-margin,$(call margin_record_check,missing-margin),khe_top: PORT_HOLD_MARGIN has no margin in effect)
# second uncertainty of 45 ps after a semicolon on one line
	@$(call expect_fail,margin-record-two-on-one-line,$(call margin_record_check,two-on-one-line),FAIL margin_record: khe_top_func\.sdc sets setup uncertainty 45 ps)
