# ===========================================================================
# route_eco.tcl : timing repair on the extracted routed layout
# ===========================================================================

source $::env(FLOW_SCRIPTS)/flow_utils.tcl
source $::env(FLOW_SCRIPTS)/stage_report.tcl
source $::env(FLOW_SCRIPTS)/route_repair.tcl

# Extracted parasitics for timing
# The ECO must judge the parasitics that the final stage and sign-off time
# with, so the routed layout is extracted as they extract it and read back
# at every corner.
proc time_extracted_layout {name} {
  set stem $::env(RESULTS_DIR)/$name
  extract_as_signoff $stem.def $stem.spef $::env(LOG_DIR)/${name}_extract.log
  foreach corner [stage_corners] {
    read_spef -corner $corner $stem.spef
  }
}

# Route closure
# The detailed router can stop with a few violations left, and a further
# call goes on from its wires, so it is called again while any remain. A
# violation left after that stops the stage here, because extraction would
# stop on it later.
proc route_violations {report} {
  if {![file exists $report]} {
    utl::error FLW 928 "$report does not exist, so the route's violations are unknown."
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set calls 0
while {[route_violations $drc_report] > 0 && $calls < 3} {
  incr calls
  utl::info FLW 929 "[route_violations $drc_report] route violations left; detailed routing is called again ($calls of 3)."
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}
if {[route_violations $drc_report] > 0} {
  utl::error FLW 932 "[route_violations $drc_report] route violations are left after $calls further calls."
}

read_layout_constraints
time_extracted_layout 5_route_extracted
report_stage routed

set block [ord::get_db_block]
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
utl::info FLW 925 [format "Extracted routed layout: setup WNS %.1f ps, hold WNS %.1f ps." $setup_slack $hold_slack]

# The ECO runs only where the routed layout misses either margin
if {$setup_slack < $::env(ECO_SETUP_MARGIN) || $hold_slack < $::env(ECO_HOLD_MARGIN)} {

  # Placement before the edits
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # Repair
  global_route -start_incremental
  repair_stage_timing $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) 1
  detailed_placement
  check_placement -verbose

  # Wires of every net on a new, moved or resized cell are routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 926 "[dict size $touched] nets on changed cells are routed again."
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1

  # Parasitics of the edited layout
  read_layout_constraints
  time_extracted_layout 5_route_eco_extracted
  report_stage routed_eco
  utl::info FLW 927 [format "After the ECO: setup WNS %.1f ps, hold WNS %.1f ps." \
    [worst_slack -max] [worst_slack -min]]
}
