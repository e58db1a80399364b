# ===========================================================================
# view_timing.tcl : boundary paths of the top with block views
# ===========================================================================

set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out

foreach name {FLAT_VIEW_DB FLAT_VIEW_SPEF FLAT_SDC} {
  if {![file exists $::env($name)]} {
    error "$name names '$::env($name)', which does not exist."
  }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

foreach lib $::env(FLAT_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_VIEW_DB)
read_spef $::env(FLAT_VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

set blocks [get_cells -filter "ref_name == $::env(FLAT_VIEW_BLOCK)" *]
if {[llength $blocks] == 0} {
  error "The top holds no instance of $::env(FLAT_VIEW_BLOCK)."
}

set summary [open $out/${corner}_view_summary.txt w]
puts $summary "corner $corner"
puts $summary "blocks [llength $blocks]"
puts $summary "view_libraries $::env(FLAT_VIEW_LIBS)"
puts $summary "setup_wns [worst_slack -max]"
puts $summary "hold_wns [worst_slack -min]"
close $summary

# ---------------------------------------------------------------------------
# Paths across the block boundary
# ---------------------------------------------------------------------------

# The worst path to each block input, and through each block output to its
# endpoint, as the flat session writes them for the same pins
set path_limit 1000000
set inputs {}
set outputs {}
foreach block $blocks {
  set name [get_full_name $block]
  set inputs [concat $inputs [get_pins -filter "direction == input" $name/*]]
  set outputs [concat $outputs [get_pins -filter "direction == output" $name/*]]
}
foreach {side check} {max setup min hold} {
  report_checks -to $inputs -path_delay $side -group_path_count $path_limit \
    -endpoint_path_count 1 -format json > $out/${corner}_view_into_${check}.json
  report_checks -through $outputs -path_delay $side -group_path_count $path_limit \
    -endpoint_path_count 1 -format json > $out/${corner}_view_out_${check}.json
}
