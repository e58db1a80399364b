# ===========================================================================
# slice_macros.tcl : SRAM columns at the slice's east edge
# ===========================================================================

source $::env(FLOW_SCRIPTS)/flow_utils.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# SRAM instances by role
# ---------------------------------------------------------------------------

# SLICE_SRAM_COLUMNS lists the columns from the logic outwards, each as
# {lower upper} instance name patterns.
proc find_sram {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    flow_fail "SRAM pattern $pattern matches [llength $found] macros."
  }
  return [lindex $found 0]
}

set columns {}
foreach column $::env(SLICE_SRAM_COLUMNS) {
  set stack {}
  foreach pattern $column {
    lappend stack [find_sram $pattern]
  }
  lappend columns $stack
}

set placed [llength [concat {*}$columns]]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
if {$placed != $macros} {
  flow_fail "The column plan places $placed of $macros macros."
}

# ---------------------------------------------------------------------------
# Column geometry
# ---------------------------------------------------------------------------

# Columns are packed against the east edge with a channel between them, and
# each stack has a gap at one height across all columns, so that the pins of
# the outer columns escape west through the channels and the gap.
set channel  $::env(SRAM_CHANNEL)
set gap      $::env(SRAM_GAP)
set x_step   $::env(SRAM_X_STEP)
set y_step   $::env(SRAM_Y_STEP)

set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]

set lower_height 0.0
set upper_height 0.0
foreach stack $columns {
  lassign $stack lower upper
  set lower_height [expr {max($lower_height, [microns [[$lower getMaster] getHeight]])}]
  set upper_height [expr {max($upper_height, [microns [[$upper getMaster] getHeight]])}]
}

# The block of columns is centred in height, so logic lies north and south
# of it as well as west
set span [expr {$lower_height + $gap + $upper_height}]
set gap_bottom [expr {$core_y0 + ($core_y1 - $core_y0 - $span) / 2.0 + $lower_height}]
set gap_bottom [snap_down $gap_bottom $y_step]
set gap_top    [expr {$gap_bottom + $gap}]

set east_edge $core_x1
foreach stack [lreverse $columns] {
  lassign $stack lower upper
  set width [microns [[$lower getMaster] getWidth]]
  set x [snap_down [expr {$east_edge - $width}] $x_step]
  set lower_y [snap_down [expr {$gap_bottom - [microns [[$lower getMaster] getHeight]]}] $y_step]
  place_macro -macro_name [$lower getName] -location [list $x $lower_y] -orientation R0 -exact
  place_macro -macro_name [$upper getName] -location [list $x $gap_top] -orientation R0 -exact
  set east_edge [expr {$x - $channel}]
}

# ---------------------------------------------------------------------------
# Fix and check
# ---------------------------------------------------------------------------

# R0 puts the fakeram pins on the west edge, facing the logic
foreach inst [concat {*}$columns] {
  $inst setPlacementStatus FIRM
  if {[$inst getOrient] ne "R0"} {
    flow_fail "[$inst getName] is [$inst getOrient], not R0."
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    flow_fail "[$inst getName] lies outside the core."
  }
  utl::info FLW 940 [format "%-40s %s at (%.3f, %.3f)" [$inst getName] \
    [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]]]
}
