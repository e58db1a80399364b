# ===========================================================================
# stage_report.tcl : timing, clock and area summary of a stage
# ===========================================================================

source $::env(FLOW_SCRIPTS)/flow_utils.tcl

proc stage_corners {} {
  if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    return $::env(CORNERS)
  }
  return [list [sta::cmd_corner]]
}

proc slack_or_dash {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return "-"
  }
  return [format "%.1f" $value]
}

# One line a corner in REPORTS_DIR/stage_summary.rpt, and the worst paths
# and clock reports of the stage beside it
# Stages in flow order. A stage reported again, as when only routing
# reruns, replaces its own rows and those of every later stage.
set ::summary_stages {cts_built cts grt_routed grt routed routed_eco final}

proc summary_keep {line stage} {
  set first [lindex $line 0]
  set position [lsearch -exact $::summary_stages $first]
  if {$position < 0} {
    return 1
  }
  return [expr {$position < [lsearch -exact $::summary_stages $stage]}]
}

# Worst hold slack of the paths from the input ports that the port hold
# groups name, for the port hold margin
proc input_hold_slack {corner} {
  if {![info exists ::env(PORT_HOLD_GROUPS)]} {
    return ""
  }
  set ports {}
  foreach group $::env(PORT_HOLD_GROUPS) {
    lappend ports {*}[get_ports [lindex [split $group :] 1]]
  }
  set worst ""
  foreach path [find_timing_paths -from $ports -path_delay min -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_stage {stage} {
  set reports $::env(REPORTS_DIR)
  set summary_path $reports/stage_summary.rpt
  set kept {}
  if {[file exists $summary_path]} {
    set old [open $summary_path r]
    foreach line [lrange [split [read $old] "\n"] 1 end] {
      if {$line ne "" && [summary_keep $line $stage]} {
        lappend kept $line
      }
    }
    close $old
  }
  set summary [open $summary_path w]
  puts $summary [format "%-12s %-6s %10s %12s %10s %12s %10s %10s %10s %7s %10s" \
    stage corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "skew" \
    "lat. min" "lat. max" "util." "input hold"]
  foreach line $kept {
    puts $summary $line
  }

  with_output_to_variable area_text { report_design_area }
  set utilization "-"
  regexp {([0-9.]+)% utilization} $area_text match utilization

  foreach corner [stage_corners] {
    with_output_to_variable skew_text { report_clock_skew -corner $corner }
    with_output_to_variable latency_text { report_clock_latency -corner $corner }
    set skew "-"
    regexp {([-0-9.]+) setup skew} $skew_text match skew
    set latency_min "-"
    set latency_max "-"
    regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $latency_text match latency_min latency_max

    puts $summary [format "%-12s %-6s %10s %12s %10s %12s %10s %10s %10s %6s%% %10s" \
      $stage $corner \
      [slack_or_dash [worst_slack -max -corner $corner]] \
      [slack_or_dash [total_negative_slack -max -corner $corner]] \
      [slack_or_dash [worst_slack -min -corner $corner]] \
      [slack_or_dash [total_negative_slack -min -corner $corner]] \
      $skew $latency_min $latency_max $utilization \
      [slack_or_dash [input_hold_slack $corner]]]

    set detail [open $reports/${stage}_${corner}_clock.rpt w]
    puts $detail $skew_text
    puts $detail $latency_text
    close $detail
    report_checks -path_delay max -corner $corner -group_path_count 5 \
      -fields {slew cap fanout} -format full_clock_expanded > $reports/${stage}_${corner}_setup.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 \
      -fields {slew cap fanout} -format full_clock_expanded > $reports/${stage}_${corner}_hold.rpt
  }
  close $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}
