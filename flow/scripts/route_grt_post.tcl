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

# The repair is held to the stage's margins, so that the gap between this
# stage's timing and sign-off is the estimate's own. In run R9 a full
# design repair here buffered 17,259 nets that broke no limit, which took
# setup from +33.9 ps to -307 ps, and the timing repair then sized 12,654
# cells to recover it; in trial N5 two failing nets set it off on 16,873.
# The design repair runs only where limits fail, and only on those nets.
global_route -start_incremental
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                      + [sta::max_fanout_violation_count]}]
if {$electrical > 0} {
  repair_design_on_failing_nets $::env(REPORTS_DIR)/grt_limit_violators.rpt
} else {
  utl::info FLW 936 "No slew, capacitance or fanout limit fails on the global routes; no design repair."
}
repair_stage_timing $::env(GRT_SETUP_MARGIN) $::env(GRT_HOLD_MARGIN) 1
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# Repair on the rerouted nets
# Closing the incremental session reroutes nets round the congestion that
# the repair leaves, and those detours took up to 60 ps of setup from the
# paths just repaired. The stage repairs again on the new routes while
# either margin is missed, for at most GRT_REPAIR_ROUNDS more rounds.
estimate_parasitics -global_routing
for {set round 1} {$round <= $::env(GRT_REPAIR_ROUNDS)} {incr round} {
  set setup_slack [worst_slack -max]
  set hold_slack  [worst_slack -min]
  utl::info FLW 933 [format "Global routes, round %d: setup WNS %.1f ps, hold WNS %.1f ps." \
    $round $setup_slack $hold_slack]
  if {$setup_slack >= $::env(GRT_SETUP_MARGIN) && $hold_slack >= $::env(GRT_HOLD_MARGIN)} {
    break
  }
  global_route -start_incremental
  repair_stage_timing $::env(GRT_SETUP_MARGIN) $::env(GRT_HOLD_MARGIN) 1
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

set ::flow_stage grt
source $::env(FLOW_SCRIPTS)/vt_cap.tcl
estimate_parasitics -global_routing
report_stage grt

# The guides written before this hook predate the repair
write_guides $::env(RESULTS_DIR)/route.guide
