# ===========================================================================
# top_size.tcl : top outline from the slice columns and the spine
# ===========================================================================

source $::env(FLOW_SCRIPTS)/flow_utils.tcl

set block [ord::get_db_block]

# The floorplan step repairs timing after this hook without barring the
# don't-use cells, so they are barred here
apply_dont_use

# ---------------------------------------------------------------------------
# Slice size
# ---------------------------------------------------------------------------

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TOP_BLOCK_MASTER)} {
    lappend slices $inst
  }
}
if {[llength $slices] == 0 || [llength $slices] % 2} {
  flow_fail "[llength $slices] $::env(TOP_BLOCK_MASTER) instances; two equal columns are needed."
}
set master [[lindex $slices 0] getMaster]
set slice_width  [microns [$master getWidth]]
set slice_height [microns [$master getHeight]]
set rows [expr {[llength $slices] / 2}]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Slices stand on a pitch that keeps their pins and reserved tracks on the
# top's own tracks (TOP_BLOCK_Y_STEP), so the gap between two slices is the
# nearest step above TOP_SLICE_GAP.
set margin   $::env(CORE_EDGE_MARGIN)
set y_step   $::env(TOP_BLOCK_Y_STEP)
set x_step   $::env(TOP_BLOCK_X_STEP)
set pitch    [snap_up [expr {$slice_height + $::env(TOP_SLICE_GAP)}] $y_step]
set side     [snap_up $::env(TOP_SIDE_CHANNEL) $x_step]
set end      [snap_up $::env(TOP_END_CHANNEL) $y_step]
set spine    [snap_up $::env(TOP_SPINE_WIDTH) $x_step]

set die_width  [snap_up [expr {2 * $side + 2 * $slice_width + $spine}] $x_step]
set die_height [snap_up [expr {2 * $end + ($rows - 1) * $pitch + $slice_height}] $y_step]

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

set report [open $::env(REPORTS_DIR)/core_size.rpt w]
puts $report [format "%-28s %10.3f x %.3f um" "slice" $slice_width $slice_height]
puts $report [format "%-28s %10d x 2" "slice rows" $rows]
puts $report [format "%-28s %10.3f um" "slice pitch" $pitch]
puts $report [format "%-28s %10.3f um" "gap between slices" [expr {$pitch - $slice_height}]]
puts $report [format "%-28s %10.3f um" "spine width" [expr {$die_width - 2 * $side - 2 * $slice_width}]]
puts $report [format "%-28s %10.3f um" "side channel" $side]
puts $report [format "%-28s %10.3f um" "end channel" $end]
puts $report [format "%-28s %10.3f x %.3f um" "die" $die_width $die_height]
close $report
utl::info FLW 960 "Top die $die_width x $die_height um for [llength $slices] slices."
