# ===========================================================================
# final_abstract.tcl : timing view and LEF abstract of the routed partition
# ===========================================================================

source $::env(FLOW_SCRIPTS)/flow_utils.tcl

# One corner a session, because with several corners loaded every view
# takes the slow corner's clock-to-output
set corner $::env(ABSTRACT_CORNER)
set out    $::env(ABSTRACT_OUT)
set design $::env(ABSTRACT_DESIGN)

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# The port driving cell would be counted into every arc of the view, the
# clock port's too, so the constraints are read without it. The tree is
# built, so its delays go into the view.
set ::clock_tree_built 1
proc set_driving_cell {args} {}
read_sdc $::env(ABSTRACT_SDC)
rename set_driving_cell {}

read_spef $::env(ABSTRACT_SPEF)
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/${design}_occupied.lef
}

# ---------------------------------------------------------------------------
# Reserved tracks
# ---------------------------------------------------------------------------

# Written for open_reserved_tracks.py: layer, centre of the first reserved
# track, their pitch and the half width that a parent wire keeps free
if {[info exists ::env(RESERVED_TRACK_LAYER)] && $::env(RESERVED_TRACK_LAYER) ne ""} {
  set layer [[ord::get_db_tech] findLayer $::env(RESERVED_TRACK_LAYER)]
  lassign [reserved_track_grid $::env(RESERVED_TRACK_LAYER)] origin step
  set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set grid [open $out/${design}_reserved.txt w]
  puts $grid "[$layer getName] [microns [expr {$origin - [[[ord::get_db_block] getDieArea] yMin]}]] [microns $step] [microns $keep]"
  close $grid
}
