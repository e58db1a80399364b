# ===========================================================================
# case.mk : stage margin steps on typed-in stage reports
# ===========================================================================

TEST_CASES += stage-margins

STAGE_MARGINS_CASE = $(ROOT)/tests/cases/stage-margins
STAGE_MARGINS_OUT  = $(TEST_DIR)/stage-margins

# $(call stage_margins_file,VARIANT,FILE): the variant's own copy of a
# file, else the good one
stage_margins_file = $(or $(wildcard $(STAGE_MARGINS_CASE)/$(1)/$(2)),$(STAGE_MARGINS_CASE)/good/$(2))

# $(call stage_margins_run,VARIANT,MARGINS,OPTIONS): the step of make
# stage-margins for the slice, on the variant's run
stage_margins_run = mkdir -p $(STAGE_MARGINS_OUT) && \
  $(PYTHON) scripts/stage_margins.py --level khe_slice --run "typed-in inputs $(1)" \
  --stage-summary $(call stage_margins_file,$(1),stage_summary.rpt) \
  --place-report $(call stage_margins_file,$(1),place_repair.rpt) \
  --signoff $(patsubst %/report.json,%,$(call stage_margins_file,$(1),signoff/report.json)) --layout $(STAGE_MARGINS_CASE)/6_final.def \
  --margins $(2) --json $(STAGE_MARGINS_OUT)/$(1).json $(3)

# $(call stage_margins_check,VARIANT,OPTIONS): the run against the
# variant's margins
stage_margins_check = $(call stage_margins_run,$(1),$(call stage_margins_file,$(1),stage_margins.mk),$(2))

# $(call stage_margins_derive,NAME,VARIANT,OPTIONS): margins derived from
# the variant's run, then that run checked against them
stage_margins_derive = rm -f $(STAGE_MARGINS_OUT)/$(1).mk && \
  $(call stage_margins_check,$(2),--run-id T3 --derive $(STAGE_MARGINS_OUT)/$(1).mk $(3)) && \
  $(call stage_margins_run,$(2),$(STAGE_MARGINS_OUT)/$(1).mk,$(filter --partial,$(3)))

.PHONY: test-stage-margins
test-stage-margins:
	@$(call expect_pass,stage-margins-good,$(call stage_margins_check,good))
# margins derived from the good run and two earlier runs, then checked
	@$(call expect_pass,stage-margins-derived,$(call stage_margins_derive,derived,good,--worst PLACE_SETUP_MARGIN=T1:-40.8$(comma)T2:-30.4 --worst PORT_HOLD_MARGIN=T1:-5.6))
# margins derived from a run stopped before global route, then checked
	@$(call expect_pass,stage-margins-derived-partial,$(call stage_margins_derive,derived-partial,missing-stage,--partial))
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
# placement margin of 20 ps against this run's loss of 33.3 ps, though the next stage starts at +24.9 ps
	@$(call expect_fail,stage-margins-margin-below-shift,$(call stage_margins_check,margin-below-shift),FAIL PLACE_SETUP_MARGIN khe_slice: margin 20 ps does not cover the 33\.3 ps lost in this run)
# placement margin of 38 ps covers this run but not the 40.8 ps recorded for run T1
	@$(call expect_fail,stage-margins-margin-below-run,$(call stage_margins_check,margin-below-run),FAIL PLACE_SETUP_MARGIN khe_slice: margin 38 ps does not cover the 40\.8 ps lost in run T1)
# port hold margin of 5 ps covers this run but not the 5.6 ps recorded for run T1
	@$(call expect_fail,stage-margins-port-below-run,$(call stage_margins_check,port-below-run),FAIL PORT_HOLD_MARGIN khe_slice: margin 5 ps does not cover the 5\.6 ps lost beyond other paths in run T1)
# run stopped before global route, whose kept tree margin is short of run T1
	@$(call expect_fail,stage-margins-kept-below-run,$(call stage_margins_check,kept-below-run,--partial),FAIL CTS_SETUP_MARGIN khe_slice: margin 30 ps does not cover the 31\.5 ps lost in run T1)
# tree hold margin without a record above it
	@$(call expect_fail,stage-margins-record-missing,$(call stage_margins_check,record-missing),FAIL CTS_HOLD_MARGIN khe_slice: no shift by run is recorded above CTS_HOLD_MARGIN)
# record naming a run without its shift
	@$(call expect_fail,stage-margins-record-unreadable,$(call stage_margins_check,record-unreadable),FAIL stage_margins khe_slice: .*record of CTS_HOLD_MARGIN: unreadable run and signed shift .T2.)
# port hold margin recorded with plain shifts
	@$(call expect_fail,stage-margins-record-wrong-kind,$(call stage_margins_check,record-wrong-kind),FAIL stage_margins khe_slice: .*the record above PORT_HOLD_MARGIN gives plain shifts)
# derivation given an earlier run without its shift
	@$(call expect_fail,stage-margins-derive-unreadable-worst,$(call stage_margins_derive,derive-unreadable-worst,good,--worst PLACE_SETUP_MARGIN=T1),FAIL stage_margins khe_slice: --worst PLACE_SETUP_MARGIN=T1: unreadable run and signed shift .T1.)
