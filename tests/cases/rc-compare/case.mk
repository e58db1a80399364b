# ===========================================================================
# case.mk : layer RC check on typed-in parasitics and lengths
# ===========================================================================

TEST_CASES += rc-compare

RC_COMPARE_CASE = $(ROOT)/tests/cases/rc-compare
RC_COMPARE_OUT  = $(TEST_DIR)/rc-compare

# $(call rc_compare_file,VARIANT,FILE): the variant's own copy of a file,
# else the good one
rc_compare_file = $(or $(wildcard $(RC_COMPARE_CASE)/$(1)/$(2)),$(RC_COMPARE_CASE)/good/$(2))

# $(call rc_compare_check,VARIANT): the comparison of make measure-rc for
# the slice, without the flow's own extraction
rc_compare_check = $(PYTHON) scripts/rc_compare.py --level khe_slice \
  --estimate $(call rc_compare_file,$(1),estimate.spef) --extracted $(call rc_compare_file,$(1),extracted.spef) \
  --lengths $(call rc_compare_file,$(1),lengths.txt) --settings $(RC_COMPARE_CASE)/layer_rc.tcl \
  --stage-summary $(call rc_compare_file,$(1),stage_summary.rpt) \
  --place-report $(call rc_compare_file,$(1),place_repair.rpt) --config $(call rc_compare_file,$(1),config.mk) \
  --signoff $(call rc_compare_file,$(1),signoff/report.json) --layout $(RC_COMPARE_CASE)/6_final.def \
  --json $(RC_COMPARE_OUT)/$(1).json

.PHONY: test-rc-compare
test-rc-compare:
	@$(call expect_pass,rc-compare-good,$(call rc_compare_check,good))
# two of ten long nets estimated more than 10% away
	@$(call expect_fail,rc-compare-cap-share,$(call rc_compare_check,cap-share),FAIL capacitance khe_slice: 8 of 10 nets over 20 um within 10% \(80\.0%\))
# sign-off setup 26.6 ps above the global route WNS
	@$(call expect_fail,rc-compare-grt-gap-above,$(call rc_compare_check,grt-gap-above),FAIL grt_wns khe_slice: global route 12\.6 ps$(comma) sign-off 39\.2 ps$(comma) apart by 26\.6 ps)
# sign-off setup 25.7 ps below the global route WNS
	@$(call expect_fail,rc-compare-grt-gap-below,$(call rc_compare_check,grt-gap-below),FAIL grt_wns khe_slice: global route 12\.6 ps$(comma) sign-off -13\.1 ps$(comma) apart by 25\.7 ps)
# clock tree starts setup at -1.8 ps after placement
	@$(call expect_fail,rc-compare-shift-negative,$(call rc_compare_check,shift-negative),FAIL slack_shift khe_slice: placement 58\.2 ps to clock tree -1\.8 ps)
# extraction without one of the ten long nets
	@$(call expect_fail,rc-compare-missing-extraction,$(call rc_compare_check,missing-extraction),FAIL rc_compare khe_slice: 1 of 10 nets over 20 um lack an estimate or an extraction)
# every net under 20 um
	@$(call expect_fail,rc-compare-no-long-nets,$(call rc_compare_check,no-long-nets),FAIL rc_compare khe_slice: no net over 20 um has both an estimate and an extraction)
# estimate without its capacitance unit
	@$(call expect_fail,rc-compare-no-cap-unit,$(call rc_compare_check,no-cap-unit),FAIL rc_compare khe_slice: .*estimate\.spef gives no \*C_UNIT before its nets)
# length row without its tool column
	@$(call expect_fail,rc-compare-unreadable-lengths,$(call rc_compare_check,unreadable-lengths),FAIL rc_compare khe_slice: .*lengths\.txt: unreadable line .grt u_filter/window_low\[12\])
# sign-off report of another layout
	@$(call expect_fail,rc-compare-stale-signoff,$(call rc_compare_check,stale-signoff),FAIL rc_compare khe_slice: .*judged an older 6_final\.def)
# flow settings without GRT_SETUP_MARGIN
	@$(call expect_fail,rc-compare-margin-unset,$(call rc_compare_check,margin-unset),FAIL rc_compare khe_slice: .*config\.mk does not set GRT_SETUP_MARGIN)
# stage summary without the global route row at the slow corner
	@$(call expect_fail,rc-compare-missing-grt-row,$(call rc_compare_check,missing-grt-row),FAIL rc_compare khe_slice: .*has no grt row at the slow corner)
