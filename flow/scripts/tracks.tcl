# ===========================================================================
# tracks.tcl : routing tracks, with reserved tracks left out
# ===========================================================================

source $::env(FLOW_SCRIPTS)/flow_utils.tcl
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

if {![info exists ::env(RESERVED_TRACK_LAYER)] || $::env(RESERVED_TRACK_LAYER) eq ""} {
  return
}

# ---------------------------------------------------------------------------
# Reserved tracks
# ---------------------------------------------------------------------------

# Every RESERVED_TRACK_EVERY-th track of the layer is taken out of the grid,
# so neither the pin placer nor the router of this level uses it. The parent
# level routes its buses on these tracks over the block.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $::env(RESERVED_TRACK_LAYER)]
set grid  [$block findTrackGrid $layer]
set every $::env(RESERVED_TRACK_EVERY)
set phase $::env(RESERVED_TRACK_PHASE)

if {[$layer getDirection] ne "HORIZONTAL" || [$grid getNumGridPatternsY] != 1} {
  utl::error FLW 910 "Track reservation expects one horizontal pattern on [$layer getName]."
}

lassign [$grid getGridPatternY 0] origin count step
set patterns_x {}
for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
  lappend patterns_x [$grid getGridPatternX $i]
}
odb::dbTrackGrid_destroy $grid

set grid [odb::dbTrackGrid_create $block $layer]
foreach pattern $patterns_x {
  $grid addGridPatternX {*}$pattern
}
set kept_count [expr {$count / $every}]
for {set offset 0} {$offset < $every} {incr offset} {
  if {$offset == $phase} {
    continue
  }
  $grid addGridPatternY [expr {$origin + $offset * $step}] $kept_count [expr {$step * $every}]
}

lassign [reserved_track_grid [$layer getName]] reserved_origin reserved_step
utl::info FLW 911 "[$layer getName]: one track in $every reserved, from [microns $reserved_origin] um at a pitch of [microns $reserved_step] um."
