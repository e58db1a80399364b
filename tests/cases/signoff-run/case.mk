# ===========================================================================
# case.mk : whether a sign-off run judged the present layout
# ===========================================================================

TEST_CASES += signoff-run

signoff_run_inputs = $(ROOT)/tests/cases/signoff-run
signoff_run_check  = $(PYTHON) $(ROOT)/scripts/signoff_run.py
signoff_run_layout = $(signoff_run_inputs)/layout/6_final.def
signoff_run_work   = $(TEST_DIR)/signoff-run

# Each report.json names its layout by SHA-256, so a changed layout
# needs its digest written again in the reports

# $(call signoff_run_rewritten,RUN): the run folder and the layout copied
# to the work folder, with the run's start marker an hour older than the
# layout, as when the layout is written again during the run
signoff_run_rewritten = rm -rf $(signoff_run_work)/$(1) && mkdir -p $(signoff_run_work)/$(1) && \
  cp -r $(signoff_run_inputs)/runs/$(1) $(signoff_run_work)/$(1)/run && \
  cp $(signoff_run_layout) $(signoff_run_work)/$(1)/6_final.def && \
  touch -d "1 hour ago" $(signoff_run_work)/$(1)/run/.signoff && \
  $(signoff_run_check) $(signoff_run_work)/$(1)/run $(signoff_run_work)/$(1)/6_final.def

.PHONY: test-signoff-run
test-signoff-run:
	@$(call expect_pass,signoff-run,$(signoff_run_check) $(signoff_run_inputs)/runs/current $(signoff_run_layout))
	@$(call expect_pass,signoff-run-rewritten,$(call signoff_run_rewritten,copied))

# Run folder without report.json
	@$(call expect_fail,signoff-run-no-report,$(signoff_run_check) $(signoff_run_inputs)/runs/absent $(signoff_run_layout),report.json does not exist)
# Layout that does not exist
	@$(call expect_fail,signoff-run-no-layout,$(signoff_run_check) $(signoff_run_inputs)/runs/current $(signoff_run_inputs)/layout/absent.def,absent.def does not exist)
# Report of a run that stopped before it listed its inputs
	@$(call expect_fail,signoff-run-no-inputs,$(signoff_run_check) $(signoff_run_inputs)/runs/no_inputs $(signoff_run_layout),report.json lists no inputs)
# Report that lists the routed stage's DEF and not the final one
	@$(call expect_fail,signoff-run-unlisted,$(signoff_run_check) $(signoff_run_inputs)/runs/unlisted $(signoff_run_layout),does not list 6_final.def among its inputs)
# Report whose digest is that of the layout with one flop 54 nm to the east
	@$(call expect_fail,signoff-run-older,$(signoff_run_check) $(signoff_run_inputs)/runs/older $(signoff_run_layout),judged an older 6_final.def)
# Layout written after the run began, and the run kept no copy
	@$(call expect_fail,signoff-run-no-copy,$(call signoff_run_rewritten,current),was written after .* began$(comma) and the run kept no copy)
# Layout written after the run began, and the run's copy has a flop elsewhere
	@$(call expect_fail,signoff-run-moved,$(call signoff_run_rewritten,moved),was written again after .* with other placements)
