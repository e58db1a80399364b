# ===========================================================================
# case.mk : top port slack from the hand-off views compared
# ===========================================================================

TEST_CASES += handoff-timing

HANDOFF_TIMING_CASE = $(ROOT)/tests/cases/handoff-timing
HANDOFF_TIMING_OUT  = $(TEST_DIR)/handoff-timing

handoff_timing_file = $(or $(wildcard $(HANDOFF_TIMING_CASE)/$(1)/$(2)),$(HANDOFF_TIMING_CASE)/good/$(2))

# $(call handoff_timing_signoff,VARIANT): the good sign-off run folder with
# the variant's files laid over it
handoff_timing_signoff = rm -rf $(HANDOFF_TIMING_OUT)/$(1) && mkdir -p $(HANDOFF_TIMING_OUT)/$(1) && \
  cp -r $(HANDOFF_TIMING_CASE)/good/signoff $(HANDOFF_TIMING_OUT)/$(1)/signoff \
  $(if $(wildcard $(HANDOFF_TIMING_CASE)/$(1)/signoff),&& cp -r $(HANDOFF_TIMING_CASE)/$(1)/signoff/. $(HANDOFF_TIMING_OUT)/$(1)/signoff/)

# $(call handoff_timing_run,VARIANT): the comparison of make handoff-timing
# with the limit of 1 ps
handoff_timing_run = $(PYTHON) scripts/handoff_timing_report.py --handoff $(call handoff_timing_file,$(1),handoff.tsv) \
  --database $(call handoff_timing_file,$(1),database.tsv) --flow $(call handoff_timing_file,$(1),flow.tsv) \
  --stage-summary $(call handoff_timing_file,$(1),stage_summary.rpt) \
  --signoff $(HANDOFF_TIMING_OUT)/$(1)/signoff \
  --tolerance $(HANDOFF_TIMING_TOLERANCE) --report $(HANDOFF_TIMING_OUT)/$(1)/timing_check.rpt

handoff_timing_check = $(call handoff_timing_signoff,$(1)) && $(call handoff_timing_run,$(1))

.PHONY: test-handoff-timing
test-handoff-timing:
	@$(call expect_pass,handoff-timing-good,$(call handoff_timing_check,good))
# ingress input setup 1.20 ps apart between the views and the database
	@$(call expect_fail,handoff-timing-view-gap,$(call handoff_timing_check,view-gap),ing/in/setup/slow: hand-off views and database differ by -1\.20 ps)
# database session that finds 143 egress output endpoints of 146
	@$(call expect_fail,handoff-timing-endpoint-count,$(call handoff_timing_check,endpoint-count),egr/out/hold/fast: 146 endpoints from the hand-off views$(comma) 143 from the database)
# database session without the AHB rows
	@$(call expect_fail,handoff-timing-missing-interface,$(call handoff_timing_check,missing-interface),handoff_timing_report: the database session gives other interfaces than the hand-off session)
# endpoint count that is not a whole number
	@$(call expect_fail,handoff-timing-unparsed-row,$(call handoff_timing_check,unparsed-row),handoff_timing_report: .*handoff\.tsv has a line that does not parse)
# flow session with its header alone
	@$(call expect_fail,handoff-timing-empty-session,$(call handoff_timing_check,empty-session),handoff_timing_report: .*flow\.tsv holds no port paths)
# sign-off listing with a slack line of six fields
	@$(call expect_fail,handoff-timing-short-slack-line,$(call handoff_timing_check,short-slack-line),handoff_timing_report: .*FF/sta\.tsv:4 is not a slack line of seven fields)
# sign-off report without the hold figure
	@$(call expect_fail,handoff-timing-missing-figure,$(call handoff_timing_check,missing-figure),handoff_timing_report: .*report\.json has no figure hold_slack_func_FF_ns)
# stage summary without the final row at the fast corner
	@$(call expect_fail,handoff-timing-no-final-fast,$(call handoff_timing_check,no-final-fast),handoff_timing_report: .*stage_summary\.rpt has no final line for both corners)
# sign-off run without its endpoint listing at FF
	@$(call expect_fail,handoff-timing-missing-listing,$(call handoff_timing_signoff,missing-listing) && \
	  rm $(HANDOFF_TIMING_OUT)/missing-listing/signoff/timing/func/FF/sta.tsv && \
	  $(call handoff_timing_run,missing-listing),handoff_timing_report: .*timing/func/FF/sta\.tsv is missing)
# final row whose setup WNS is a dash, as the stage report writes where no path is timed
	@$(call expect_fail,handoff-timing-dash-slack,$(call handoff_timing_check,dash-slack),has a final line without setup and hold slack)
# egress input hold slack that is not a number
	@$(call expect_fail,handoff-timing-nan-slack,$(call handoff_timing_check,nan-slack),has a line that does not parse)
