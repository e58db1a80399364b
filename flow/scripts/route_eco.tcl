# ===========================================================================
# route_eco.tcl : timing repair on the extracted routed layout
# ===========================================================================

source $::env(FLOW_SCRIPTS)/flow_utils.tcl
source $::env(FLOW_SCRIPTS)/stage_report.tcl
source $::env(FLOW_SCRIPTS)/route_repair.tcl

# Extraction
read_layout_constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_stage routed

set block [ord::get_db_block]
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
utl::info FLW 960 [format "Extracted routed layout: setup WNS %.1f ps, hold WNS %.1f ps." $setup_slack $hold_slack]

# The ECO runs only where the routed layout misses either margin
if {$setup_slack < $::env(ECO_SETUP_MARGIN) || $hold_slack < $::env(ECO_HOLD_MARGIN)} {

  # Placement before the edits
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # Repair
  global_route -start_incremental
  repair_stage_timing $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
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
  utl::info FLW 961 "[dict size $touched] nets on changed cells are routed again."
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1

  # Parasitics of the edited layout
  read_layout_constraints
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  report_stage routed_eco
  utl::info FLW 962 [format "After the ECO: setup WNS %.1f ps, hold WNS %.1f ps." \
    [worst_slack -max] [worst_slack -min]]
}
