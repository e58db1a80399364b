# ===========================================================================
# tree_loss.tcl : built-tree worst paths timed on the placement
# ===========================================================================

foreach lib $::env(TREE_LIBS) {
  read_liberty $lib
}
read_db $::env(TREE_DB)
source $::env(TREE_RC)
read_sdc $::env(TREE_SDC)
estimate_parasitics -placement

# Path terms
# The start arrival holds the launch clock and, for a register, its
# clock-to-output delay; the required time holds the capture clock, its
# pessimism removal and the setup time.
proc path_terms {path} {
  set points [get_property $path points]
  set start [get_property [lindex $points 0] arrival]
  return [list [get_property $path slack] $start [expr {[get_property $path arrival] - $start}] \
    [get_property $path required]]
}

set paths_file [open $::env(TREE_PATHS)]
set lines [split [string trim [read $paths_file]] "\n"]
close $paths_file
if {[llength $lines] == 0} {
  error "No paths in $::env(TREE_PATHS)."
}

set report [open $::env(TREE_REPORT) w]
puts $report "Worst setup paths of the built tree (before repair) against the same paths on the placement, SS, ps"
puts $report [format "%-4s %9s %9s %9s %9s %9s %9s  %s" path placed built loss launch data capture "start -> end"]
set losses {}
set index 0
foreach line $lines {
  lassign $line from to built_slack built_start built_data built_required
  incr index
  set through [expr {[llength [get_ports -quiet $from]] ? "-from" : "-through"}]
  set from_object [expr {[llength [get_ports -quiet $from]] ? [get_ports $from] : [get_pins $from]}]
  set to_object [expr {[llength [get_ports -quiet $to]] ? [get_ports $to] : [get_pins $to]}]
  set paths [find_timing_paths -path_delay max $through $from_object -to $to_object]
  if {[llength $paths] == 0} {
    error "No placed path from $from to $to."
  }
  lassign [path_terms [lindex $paths 0]] placed_slack placed_start placed_data placed_required
  set loss [expr {$placed_slack - $built_slack}]
  lappend losses $loss
  puts $report [format "%-4d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f  %s -> %s" $index $placed_slack $built_slack $loss \
    [expr {$built_start - $placed_start}] [expr {$built_data - $placed_data}] \
    [expr {$placed_required - $built_required}] $from $to]
}
puts $report ""
puts $report "launch: later start arrival; data: longer data path (cells moved or resized as the tree was legalized); capture: earlier required time"
puts $report [format "largest loss %.1f ps, mean %.1f ps over %d paths" [tcl::mathfunc::max {*}$losses] \
  [expr {[tcl::mathop::+ {*}$losses] / [llength $losses]}] [llength $losses]]
close $report
