# ===========================================================================
# handoff_sdc.tcl : one mode's constraints written from the routed layout
# ===========================================================================

foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_MODE_SDC} {
  if {![file exists $::env($name)]} {
    error "$name names $::env($name), which does not exist."
  }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# One corner only, the slow one. The port budgets are then set against the
# clock arrival of a register at that corner, and the driving cell names no
# library, so the file reads at every corner.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Read as sign-off reads them, with the scan controls held by the mode and
# the port budgets set against the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

write_sdc -digits 6 $::env(HANDOFF_SDC_OUT)

# ---------------------------------------------------------------------------
# Written file
# ---------------------------------------------------------------------------

set written [open $::env(HANDOFF_SDC_OUT) r]
set text [read $written]
close $written

if {[regexp -line {^\s*source\s} $text]} {
  error "$::env(HANDOFF_SDC_OUT) still sources another file."
}
set clocks [regexp -all -line {^\s*create_clock\s} $text]
if {$clocks != [llength [all_clocks]]} {
  error "$::env(HANDOFF_SDC_OUT) defines $clocks clocks, the session [llength [all_clocks]]."
}
puts "mode constraints: $clocks clocks, [llength [split $text \n]] lines"
