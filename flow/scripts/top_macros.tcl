# ===========================================================================
# top_macros.tcl : slices in two columns beside the spine
# ===========================================================================

source $::env(FLOW_SCRIPTS)/flow_utils.tcl

set block [ord::get_db_block]
set die   [$block getDieArea]

# ---------------------------------------------------------------------------
# Slices in index order
# ---------------------------------------------------------------------------

set indexed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TOP_BLOCK_MASTER)} {
    continue
  }
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
    flow_fail "No slice index in [$inst getName]."
  }
  lappend indexed [list $index $inst]
}
set slices {}
foreach entry [lsort -integer -index 0 $indexed] {
  lappend slices [lindex $entry 1]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $slices $inst] < 0} {
    flow_fail "Macro [$inst getName] has no place in the slice columns."
  }
}

# ---------------------------------------------------------------------------
# Columns
# ---------------------------------------------------------------------------

# The first half fills the west column from south to north, mirrored so
# that the slice pins face the spine, and the second half the east column.
set master  [[lindex $slices 0] getMaster]
set width   [microns [$master getWidth]]
set height  [microns [$master getHeight]]
set rows    [expr {[llength $slices] / 2}]
set y_step  $::env(TOP_BLOCK_Y_STEP)
set x_step  $::env(TOP_BLOCK_X_STEP)
set pitch   [snap_up [expr {$height + $::env(TOP_SLICE_GAP)}] $y_step]
set side    [snap_up $::env(TOP_SIDE_CHANNEL) $x_step]
set end     [snap_up $::env(TOP_END_CHANNEL) $y_step]
set west_x  $side
set east_x  [snap_down [expr {[microns [$die xMax]] - $side - $width}] $x_step]

for {set k 0} {$k < [llength $slices]} {incr k} {
  set inst [lindex $slices $k]
  set row  [expr {$k % $rows}]
  set y    [expr {$end + $row * $pitch}]
  if {$k < $rows} {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation MY -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

set spine_x0 [expr {$west_x + $width}]
set spine_x1 $east_x
foreach inst $slices {
  set box [$inst getBBox]
  set facing [expr {[$inst getOrient] eq "MY" ? [microns [$box xMax]] : [microns [$box xMin]]}]
  if {abs($facing - $spine_x0) > 0.001 && abs($facing - $spine_x1) > 0.001} {
    flow_fail "[$inst getName] ([$inst getOrient]) does not face the spine."
  }
  utl::info FLW 961 [format "%-24s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}
utl::info FLW 962 [format "Spine from %.3f to %.3f um, %.3f um wide." $spine_x0 $spine_x1 [expr {$spine_x1 - $spine_x0}]]
