# ===========================================================================
# route_grt_post.tcl : repair on global routes and the routing gate
# ===========================================================================

source $::env(FLOW_SCRIPTS)/flow_utils.tcl
source $::env(FLOW_SCRIPTS)/stage_report.tcl
source $::env(FLOW_SCRIPTS)/route_repair.tcl

# The written constraints that the stage loaded give the input budgets as
# numbers; the level's own are read again to follow the routed tree.
read_layout_constraints
estimate_parasitics -global_routing
report_stage grt_routed

# ---------------------------------------------------------------------------
# Repair on global-route parasitics
# ---------------------------------------------------------------------------

global_route -start_incremental
repair_design -verbose
repair_stage_timing $::env(GRT_SETUP_MARGIN) $::env(GRT_HOLD_MARGIN)
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

set ::flow_stage grt
source $::env(FLOW_SCRIPTS)/vt_cap.tcl
estimate_parasitics -global_routing
report_stage grt

# The guides written before this hook predate the repair
write_guides $::env(RESULTS_DIR)/route.guide
