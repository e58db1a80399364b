# ===========================================================================
# case.mk : flat timing report on typed-in session outputs
# ===========================================================================

TEST_CASES += flat-timing

FLAT_TIMING_CASE = $(ROOT)/tests/cases/flat-timing
FLAT_TIMING_OUT  = $(TEST_DIR)/flat-timing

# $(call flat_timing_inputs,VARIANT): the good sessions' folder with the
# variant's files laid over it
flat_timing_inputs = rm -rf $(FLAT_TIMING_OUT)/$(1) && mkdir -p $(FLAT_TIMING_OUT) && \
  cp -r $(FLAT_TIMING_CASE)/good $(FLAT_TIMING_OUT)/$(1) \
  $(if $(filter-out good,$(1)),$(if $(wildcard $(FLAT_TIMING_CASE)/$(1)),&& cp $(FLAT_TIMING_CASE)/$(1)/* $(FLAT_TIMING_OUT)/$(1)/))

# $(call flat_timing_report,VARIANT): the report of make measure-flat at the
# slow corner alone
flat_timing_report = $(PYTHON) scripts/flat_timing_report.py --flat $(FLAT_TIMING_OUT)/$(1) --corners slow \
  --blocks $(FLAT_TIMING_OUT)/$(1)/blocks.txt --top khe_top --stage-summary $(FLAT_TIMING_CASE)/stage_summary.rpt \
  --layout $(FLAT_TIMING_CASE)/6_final.def --report $(FLAT_TIMING_OUT)/$(1)/flat_timing.rpt

flat_timing_case = $(call flat_timing_inputs,$(1)) && $(call flat_timing_report,$(1))

.PHONY: test-flat-timing
test-flat-timing:
	@$(call expect_pass,flat-timing-good,$(call flat_timing_case,good))
# top's own worst setup path into the blocks 11.4 ps above flat timing's
	@$(call expect_fail,flat-timing-boundary-gap,$(call flat_timing_case,boundary-gap),FAIL flat_timing: the top.s own worst into setup slack at the slow corner is \+11\.4 ps from flat timing.s)
# flat setup WNS below zero
	@$(call expect_fail,flat-timing-setup-negative,$(call flat_timing_case,setup-negative),FAIL flat_timing: setup WNS -3\.2 ps at the slow corner)
# flat hold WNS below zero
	@$(call expect_fail,flat-timing-hold-negative,$(call flat_timing_case,hold-negative),FAIL flat_timing: hold WNS -0\.8 ps at the slow corner)
# summary that counts two loaded drivers without parasitics
	@$(call expect_fail,flat-timing-unannotated,$(call flat_timing_case,unannotated),FAIL flat_timing: 2 drivers with loads lack parasitics)
# session that read one block where the list has two
	@$(call expect_fail,flat-timing-block-count,$(call flat_timing_case,block-count),FAIL flat_timing: the slow session read 1 blocks$(comma) the list has 2)
# top parasitics from a sign-off run of another layout
	@$(call expect_fail,flat-timing-stale-parasitics,$(call flat_timing_case,stale-parasitics),FAIL flat_timing: .*SS\.spef is of no present layout: .*judged an older 6_final\.def)
# hold path out of slice_1 that the top's own timing does not find
	@$(call expect_fail,flat-timing-unmatched-path,$(call flat_timing_case,unmatched-path),1 of the slow out hold paths are found at one level only)
# no setup path out of the blocks
	@$(call expect_fail,flat-timing-no-crossing,$(call flat_timing_case,no-crossing),FAIL flat_timing: the slow session found no path across a block boundary)
# hold path without its slack
	@$(call expect_fail,flat-timing-path-without-slack,$(call flat_timing_case,path-without-slack),FAIL flat_timing: .*slow_into_hold\.json: a path without .slack.)
# view session summary missing
	@$(call expect_fail,flat-timing-missing-view-summary,$(call flat_timing_inputs,missing-view-summary) && \
	  rm $(FLAT_TIMING_OUT)/missing-view-summary/slow_view_summary.txt && \
	  $(call flat_timing_report,missing-view-summary),FAIL flat_timing: .*slow_view_summary\.txt does not exist)
