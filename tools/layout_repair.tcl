# ===========================================================================
# layout_repair.tcl : laypnr options of a repair held to its margins
# ===========================================================================

# Before detailed routing laypnr's setup repair sizes every cell together
# for slack and area once any end fails (RSZ-9969), most of them on paths
# that met; -few_cells changes only cells of the failing paths. Its hold
# repair pads ends that meet the margin narrowly (RSZ-9495);
# -hold_missed_only keeps nothing in hand at those.
set ::held_repair_args(setup) {-few_cells}
set ::held_repair_args(hold)  {-hold_missed_only}
