# ===========================================================================
# check_placed.tcl : placed-design checks and timing summary
# ===========================================================================

source $::env(FLOW_SCRIPTS)/flow_utils.tcl

set reports $::env(CHECK_REPORTS)
set failures {}

proc fail_check {message} {
  global failures
  lappend failures $message
  puts "CHECK FAILED: $message"
}

# ---------------------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

# Every object that the constraints name must exist. The timer only warns
# of an empty match, so the messages of reading them are kept and searched.
utl::teeStringBegin
set sdc_failed [catch {read_sdc $::env(CHECK_SDC)} message]
set sdc_log [utl::teeStringEnd]
if {$sdc_failed} {
  fail_check "The constraints stop with: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)} $line]} {
    fail_check "Constraint matches nothing: [string trim $line]"
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Constrained endpoints
# ---------------------------------------------------------------------------

# check_setup also lists endpoints behind a block's timing view whose setup
# slack is timed; each listed endpoint is looked up again, and only those
# without a timed setup slack count
if {![check_setup -verbose -no_clock -generated_clocks]} {
  fail_check "Unclocked registers or generated clocks without a source (check_setup)."
}
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained_$::env(CHECK_MODE).rpt
set listed [open $reports/unconstrained_$::env(CHECK_MODE).rpt r]
set unconstrained {}
foreach line [split [read $listed] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name]} {
    continue
  }
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  set slack [expr {$object eq "" ? "" : [get_property $object slack_max]}]
  if {$slack eq "" || abs($slack) > 1e20} {
    lappend unconstrained $name
  }
}
close $listed
if {[llength $unconstrained] > 0} {
  fail_check "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]."
}

set physical [expr {$::env(CHECK_PHYSICAL) == 1}]
if {$physical} {
  source $::env(FLOW_SCRIPTS)/check_physical.tcl
}

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
  -digits 1 > $reports/placed_worst_paths_$::env(CHECK_MODE).rpt
report_checks -path_delay max -group_path_count 40 -sort_by_slack -format end -digits 1 \
  > $reports/placed_worst_endpoints_$::env(CHECK_MODE).rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

set mode $::env(CHECK_MODE)
set summary [open $reports/placed_summary.rpt [expr {$physical ? "w" : "a"}]]
if {$physical} {
  puts $summary "Placed $::env(CHECK_DESIGN), slow corner, placement parasitics"
  puts $summary [format "  %-30s %9.3f x %.3f um" "core" [microns [$core dx]] [microns [$core dy]]]
  puts $summary [format "  %-30s %9d" "logic cells" $logic]
  puts $summary [format "  %-30s %9d" "scan flops" $scan_flops]
  puts $summary [format "  %-30s %9d" "flops" $flops]
  puts $summary [format "  %-30s %9d" "macros" [llength $macros]]
  puts $summary [format "  %-30s %9.1f um2" "logic cell area" $cell_area]
  puts $summary [format "  %-30s %9.1f um2" "macro area" $macro_area]
  puts $summary [format "  %-30s %9.1f um2" "tap area" $physical_area]
  puts $summary [format "  %-30s %9.1f %%" "utilization" [expr {100.0 * $utilization}]]
  puts $summary [format "  %-30s %9.1f %%" "SLVT share" [expr {100.0 * $slvt / max($logic, 1)}]]
}
puts $summary [format "  %-30s %9.1f ps" "setup WNS, $mode" $wns]
puts $summary [format "  %-30s %9.1f ps" "setup TNS, $mode" $tns]
puts $summary [format "  %-30s %9d" "failed checks, $mode" [llength $failures]]
foreach message $failures {
  puts $summary "    $message"
}
close $summary

if {[llength $failures] > 0} {
  puts "[llength $failures] placed-design checks failed in $mode"
  exit 1
}
