# ===========================================================================
# vt_cap.tcl : hold the SLVT share of logic cells to its cap
# ===========================================================================

source $::env(FLOW_SCRIPTS)/flow_utils.tcl
source $::env(KIT_VT_RULE)

proc vt_census {} {
  set total 0
  set capped {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_logic_cell $inst]} {
      continue
    }
    incr total
    if {[string match $::vt_cap_pattern [[$inst getMaster] getName]]} {
      lappend capped $inst
    }
  }
  return [list $total $capped]
}

proc output_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ---------------------------------------------------------------------------
# Census
# ---------------------------------------------------------------------------

lassign [vt_census] total capped
set limit [expr {int(floor($::vt_cap_share * $total))}]
set excess [expr {[llength $capped] - $limit}]
utl::info FLW 930 "SLVT cells: [llength $capped] of $total logic cells, cap $limit."

# ---------------------------------------------------------------------------
# Swap to the low-Vt twin where slack allows
# ---------------------------------------------------------------------------

# Cells with the most setup slack go first, so the paths that needed SLVT
# keep it.
if {$excess > 0} {
  set ranked {}
  foreach inst $capped {
    set name [[$inst getMaster] getName]
    if {[dict exists $::vt_cap_twins $name]} {
      lappend ranked [list [output_slack $inst] $inst]
    }
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set db [ord::get_db]
  foreach entry [lrange $ranked 0 [expr {$excess - 1}]] {
    set inst [lindex $entry 1]
    set twin [$db findMaster [dict get $::vt_cap_twins [[$inst getMaster] getName]]]
    $inst swapMaster $twin
  }
  lassign [vt_census] total capped
  utl::info FLW 931 "SLVT cells after the swap: [llength $capped] of $total."
}

if {[llength $capped] > $limit} {
  flow_fail "SLVT share [llength $capped] of $total is over the cap of $::vt_cap_share."
}

set vt_report [open $::env(REPORTS_DIR)/vt_share.rpt a]
set stage [expr {[info exists ::flow_stage] ? $::flow_stage : "-"}]
puts $vt_report [format "%-16s %7d of %7d logic cells are SLVT (%.1f%%, cap %.0f%%)" \
  $stage [llength $capped] $total \
  [expr {100.0 * [llength $capped] / max($total, 1)}] [expr {100.0 * $::vt_cap_share}]]
close $vt_report
