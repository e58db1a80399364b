# ===========================================================================
# route_drt_pre.tcl : setup gate ahead of detailed routing
# ===========================================================================

source $::env(FLOW_SCRIPTS)/flow_utils.tcl
source $::env(FLOW_SCRIPTS)/route_repair.tcl

# Detailed routing starts only from a global route that met setup within
# the floor. Global routing itself stops on any overflow.
# The written constraints hold the input budgets as numbers from before the
# repair; the level's own follow the tree as the repair saw it.
read_layout_constraints
estimate_parasitics -global_routing
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/route_gate_setup.rpt
set setup_slack [worst_slack -max]
set floor $::env(ROUTE_SETUP_SLACK_FLOOR)
if {$setup_slack < $floor} {
  flow_fail [format "Setup slack %.1f ps on global routes is below the floor of %.1f ps; detailed routing is not started." \
    $setup_slack $floor]
}
utl::info FLW 924 [format "Setup slack %.1f ps on global routes, floor %.1f ps." $setup_slack $floor]
