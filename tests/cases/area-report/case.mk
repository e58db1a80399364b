# ===========================================================================
# case.mk : utilization and outline report by stage
# ===========================================================================

TEST_CASES += area-report

area_report_inputs = $(ROOT)/tests/cases/area-report
area_report_check  = FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(ROOT)/scripts/area_report.py
area_report_slice  = $(area_report_check) --level khe_slice

.PHONY: test-area-report
test-area-report:
	@$(call expect_pass,area-report-slice,$(area_report_slice) --stage floorplan=$(area_report_inputs)/slice_floorplan.def --stage final=$(area_report_inputs)/slice_final.def)
	@$(call expect_pass,area-report-top,$(area_report_check) --level khe_top --stage floorplan=$(area_report_inputs)/top_floorplan.def)

# Slice floorplan at 36.9% utilization
	@$(call expect_fail,area-report-sparse,$(area_report_slice) --stage floorplan=$(area_report_inputs)/slice_sparse.def --stage final=$(area_report_inputs)/slice_final.def,^FAIL utilization khe_slice: 36.9% at floorplan)
# Final stage named with no DEF behind it
	@$(call expect_fail,area-report-missing,$(area_report_slice) --stage floorplan=$(area_report_inputs)/slice_floorplan.def --stage final=$(area_report_inputs)/absent.def,^FAIL area: no DEF for stage final)
# Top floorplan given as the slice
	@$(call expect_fail,area-report-other-level,$(area_report_slice) --stage floorplan=$(area_report_inputs)/top_floorplan.def,^FAIL area: .* holds khe_top$(comma) not khe_slice)
# Floorplan without placement rows
	@$(call expect_fail,area-report-no-rows,$(area_report_slice) --stage floorplan=$(area_report_inputs)/slice_no_rows.def,^FAIL area: .*slice_no_rows.def has no rows or cells)
# Cell master that no LEF defines
	@$(call expect_fail,area-report-unknown-cell,$(area_report_slice) --stage floorplan=$(area_report_inputs)/slice_unknown_cell.def,^FAIL area: .*cells without LEF \(SDFHx9_ASAP7_75t_R\))
# Level that the project does not have
	@$(call expect_fail,area-report-unknown-level,$(area_report_check) --level khe_spine --stage floorplan=$(area_report_inputs)/slice_floorplan.def,^FAIL area: khe_spine is not a level)
