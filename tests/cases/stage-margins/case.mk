# ===========================================================================
# case.mk : stage margin steps on typed-in stage reports
# ===========================================================================

TEST_CASES += stage-margins

STAGE_MARGINS_CASE = $(ROOT)/tests/cases/stage-margins
STAGE_MARGINS_OUT  = $(TEST_DIR)/stage-margins

# $(call stage_margins_file,VARIANT,FILE): the variant's own copy of a
# file, else the good one
stage_margins_file = $(or $(wildcard $(STAGE_MARGINS_CASE)/$(1)/$(2)),$(STAGE_MARGINS_CASE)/good/$(2))

# $(call stage_margins_check,VARIANT): the step of make stage-margins for
# the slice
stage_margins_check = mkdir -p $(STAGE_MARGINS_OUT) && \
  $(PYTHON) scripts/stage_margins.py --level khe_slice --run "typed-in inputs $(1)" \
  --stage-summary $(call stage_margins_file,$(1),stage_summary.rpt) \
  --place-report $(call stage_margins_file,$(1),place_repair.rpt) \
  --signoff $(patsubst %/report.json,%,$(call stage_margins_file,$(1),signoff/report.json)) --layout $(STAGE_MARGINS_CASE)/6_final.def \
  --margins $(call stage_margins_file,$(1),stage_margins.mk) --json $(STAGE_MARGINS_OUT)/$(1).json

.PHONY: test-stage-margins
test-stage-margins:
	@$(call expect_pass,stage-margins-good,$(call stage_margins_check,good))
# clock tree starts setup at -1.8 ps after placement
	@$(call expect_fail,stage-margins-setup-next-negative,$(call stage_margins_check,setup-next-negative),FAIL PLACE_SETUP_MARGIN khe_slice: setup placement \+58\.2 ps to clock tree$(comma) built -1\.8 ps)
# global route starts hold at -0.6 ps after the clock tree
	@$(call expect_fail,stage-margins-hold-next-negative,$(call stage_margins_check,hold-next-negative),FAIL CTS_HOLD_MARGIN khe_slice: hold clock tree$(comma) repaired \+8\.4 ps to global route$(comma) first -0\.6 ps)
# sign-off hold at -0.7 ps after the final stage
	@$(call expect_fail,stage-margins-signoff-hold-negative,$(call stage_margins_check,signoff-hold-negative),FAIL ECO_HOLD_MARGIN khe_slice: hold final \+5\.5 ps to sign-off -0\.7 ps)
# input paths lose 5.9 ps beyond other paths against a 5 ps margin
	@$(call expect_fail,stage-margins-port-margin-short,$(call stage_margins_check,port-margin-short),FAIL PORT_HOLD_MARGIN khe_slice: .*margin 5 ps$(comma) needed 6 ps)
# settings without GRT_HOLD_MARGIN
	@$(call expect_fail,stage-margins-margin-unset,$(call stage_margins_check,margin-unset),FAIL stage_margins khe_slice: .*stage_margins\.mk does not set GRT_HOLD_MARGIN)
# sign-off report of another layout
	@$(call expect_fail,stage-margins-stale-signoff,$(call stage_margins_check,stale-signoff),FAIL stage_margins khe_slice: .*judged an older 6_final\.def)
# sign-off report without the hold figure
	@$(call expect_fail,stage-margins-missing-figure,$(call stage_margins_check,missing-figure),FAIL stage_margins khe_slice: .*report\.json has no hold_slack_func_FF_ns figure)
# stage summary with a row cut short
	@$(call expect_fail,stage-margins-unreadable-row,$(call stage_margins_check,unreadable-row),FAIL stage_margins khe_slice: .*unreadable row .grt +slow +12\.6 +0\.0 +12\.8.)
# stage summary without the first global route timing
	@$(call expect_fail,stage-margins-missing-stage,$(call stage_margins_check,missing-stage),FAIL stage_margins khe_slice: .*has no setup slack of stage grt_routed at the slow corner)
# placement report without the slack after repair
	@$(call expect_fail,stage-margins-no-place-slack,$(call stage_margins_check,no-place-slack),FAIL stage_margins khe_slice: .*place_repair\.rpt has no slack after repair)
# placement margin of 20 ps against a measured loss of 33.3 ps, accepted because the next stage still starts at +24.9 ps
	@$(call expect_miss,stage-margins-margin-below-shift,$(call stage_margins_check,margin-below-shift))
