# ===========================================================================
# final_post.tcl : extracted timing at each corner of the final layout
# ===========================================================================

source $::env(FLOW_SCRIPTS)/flow_utils.tcl
source $::env(FLOW_SCRIPTS)/stage_report.tcl

# The final parasitics are extracted again as sign-off extracts them, and
# replace the stock stage's own, so that the views and the final report
# read what sign-off reads
set spef $::env(RESULTS_DIR)/6_final.spef
extract_as_signoff $::env(RESULTS_DIR)/6_final.def $spef $::env(LOG_DIR)/6_extract.log

# The stock report reads the parasitics once for all corners, which leaves
# fast-corner hold a few ps off; each corner reads them on its own here.
foreach corner [stage_corners] {
  read_spef -corner $corner $spef
}
report_stage final
