# ===========================================================================
# final_post.tcl : extracted timing at each corner of the final layout
# ===========================================================================

source $::env(FLOW_SCRIPTS)/flow_utils.tcl
source $::env(FLOW_SCRIPTS)/stage_report.tcl

# The stock report reads the parasitics once for all corners, which leaves
# fast-corner hold a few ps off; each corner reads them on its own here.
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  flow_fail "$spef was not written."
}
foreach corner [stage_corners] {
  read_spef -corner $corner $spef
}
report_stage final
