# ===========================================================================
# place_repair.tcl : setup repair of the legal placement
# ===========================================================================

source $::env(FLOW_SCRIPTS)/flow_utils.tcl

# Setup is repaired here under ideal clocks, so that the clock tree starts
# from a placement that meets the period. Hold waits for the tree.
apply_dont_use
estimate_parasitics -placement
set wns_before [worst_slack -max]
set tns_before [total_negative_slack -max]

set margin $::env(PLACE_SETUP_MARGIN)
if {$wns_before < $margin} {
  repair_timing -setup -setup_margin $margin -repair_tns 100 -verbose
  detailed_placement
  estimate_parasitics -placement
} else {
  utl::info FLW 935 [format "Setup WNS %.1f ps meets the %.1f ps margin; setup is not repaired." $wns_before $margin]
}

set report [open $::env(REPORTS_DIR)/place_repair.rpt w]
puts $report [format "%-24s %10s %12s" "" "WNS (ps)" "TNS (ps)"]
puts $report [format "%-24s %10.1f %12.1f" "before repair" $wns_before $tns_before]
puts $report [format "%-24s %10.1f %12.1f" "after repair" [worst_slack -max] [total_negative_slack -max]]
puts $report [format "%-24s %10.1f" "setup margin" $margin]
close $report

set ::flow_stage place
source $::env(FLOW_SCRIPTS)/vt_cap.tcl
