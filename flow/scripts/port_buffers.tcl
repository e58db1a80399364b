# ===========================================================================
# port_buffers.tcl : input port buffers moved to their pins
# ===========================================================================

# Global placement puts each input's port buffer near its loads, so the
# wire from the pin to the buffer lies inside the partition: up to 83 um
# on the predicate data inputs in release run R2, 14.5 fF of pin
# capacitance at the median. The timing view drives such a pin with an
# ideal ramp, and on those inputs the top's timing with the views differed
# from flat timing by up to 14.8 ps. Each buffer is moved next to its pin
# before the placement repair, which then buffers the wire beyond it, and
# the detailed placer legalizes it.

source $::env(FLOW_SCRIPTS)/flow_utils.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set rows  [$block getRows]
if {[llength $rows] == 0} {
  flow_fail "port_buffers: the design has no rows."
}
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]

proc is_buffer_master {master} {
  set cells [get_lib_cells -quiet */[$master getName]]
  if {[llength $cells] == 0} {
    return 0
  }
  return [get_property [lindex $cells 0] is_buffer]
}

set moved 0
set skipped {}
set before {}
set after {}
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT"} {
    continue
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    continue
  }
  # A port buffer is the one load of its port's net
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![is_buffer_master [$inst getMaster]] || [$inst isFixed]} {
    lappend skipped [$term getName]
    continue
  }
  set pin [$term getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [$inst getLocation] x0 y0
  lappend before [expr {abs($x0 - $px) + abs($y0 - $py)}]

  # Nearest row and site inside the core
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($px, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($py - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend after [expr {abs($x - $px) + abs($y - $py)}]
  incr moved
}

if {$moved == 0} {
  flow_fail "port_buffers: no input port buffer found to move."
}

proc summary {values} {
  set sorted [lsort -integer $values]
  return [format "median %6.1f um, largest %6.1f um" \
            [microns [lindex $sorted [expr {[llength $sorted] / 2}]]] [microns [lindex $sorted end]]]
}
set report [open $::env(REPORTS_DIR)/port_buffers.rpt w]
puts $report "Input port buffers moved to their pins: $moved"
puts $report "Pin to buffer distance before: [summary $before]"
puts $report "Pin to buffer distance after:  [summary $after] (before legalization)"
puts $report "Inputs whose one load is not a movable buffer: [llength $skipped] [lrange $skipped 0 19]"
close $report
puts "port_buffers: $moved input port buffers moved to their pins"
