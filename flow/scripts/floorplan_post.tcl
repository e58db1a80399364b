# ===========================================================================
# floorplan_post.tcl : scan swap and Vt cap after the floorplan
# ===========================================================================

set ::flow_stage floorplan
file delete $::env(REPORTS_DIR)/vt_share.rpt
source $::env(FLOW_SCRIPTS)/scan_swap.tcl
source $::env(FLOW_SCRIPTS)/vt_cap.tcl
