# ===========================================================================
# stage_paths.tcl : worst setup paths of one stage's layout
# ===========================================================================

# The same paths are written at every stage, so that stage_paths.py can set
# them side by side. PATHS_ENDS names them by start and end point; without
# it the stage's own worst paths are taken.
set out $::env(PATHS_OUT)
file mkdir $out

foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(PATHS_DB)] && $::env(PATHS_DB) ne ""} {
  read_db $::env(PATHS_DB)
} else {
  foreach lef $::env(PATHS_LEFS) {
    read_lef $lef
  }
  read_def $::env(PATHS_DEF)
}

set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
} else {
  source $::env(PATHS_RC)
  estimate_parasitics -global_routing -spef_file $out/estimate.spef
}

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------

set fields {slew cap input_pins nets fanout}
set nets {}
set index 0
if {[info exists ::env(PATHS_ENDS)] && $::env(PATHS_ENDS) ne ""} {
  set ends [open $::env(PATHS_ENDS)]
  set pairs [split [string trim [read $ends]] "\n"]
  close $ends
} else {
  set pairs {}
  foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -path_group clk] {
    lappend pairs "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  }
  set ends [open $out/ends.txt w]
  puts $ends [join $pairs "\n"]
  close $ends
}

foreach pair $pairs {
  lassign $pair from to
  set from_object [expr {[llength [get_ports -quiet $from]] ? [get_ports $from] : [get_pins $from]}]
  set to_object [expr {[llength [get_ports -quiet $to]] ? [get_ports $to] : [get_pins $to]}]
  report_checks -from $from_object -to $to_object -path_delay max -fields $fields \
    -digits 2 -format json > $out/path_$index.json
  report_checks -from $from_object -to $to_object -path_delay max -fields $fields \
    -digits 2 > $out/path_$index.rpt
  foreach path [find_timing_paths -from $from_object -to $to_object -path_delay max] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" || [get_property $pin is_port]} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
          lappend nets [get_full_name $net]
        }
      }
    }
  }
  incr index
}

# Length of each path net on every layer, on its global route in a
# database and on its drawn wires in a DEF
set nets [lsort -unique $nets]
set list [open $out/nets.txt w]
puts $list [join $nets "\n"]
close $list
set kind [expr {[info exists ::env(PATHS_DB)] && $::env(PATHS_DB) ne "" ? "-global_route" : "-detailed_route"}]
report_wire_length -net [get_nets $nets] $kind -verbose -file $out/lengths.txt

# ---------------------------------------------------------------------------
# Endpoint slacks
# ---------------------------------------------------------------------------

# The worst path to each of the worst endpoints, to find the paths whose
# slack moves most between stages
set count [expr {[info exists ::env(PATHS_ENDPOINTS)] ? $::env(PATHS_ENDPOINTS) : 5000}]
set slacks [open $out/endpoints.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  puts $slacks "[get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] [format %.2f [get_property $path slack]]"
}
close $slacks
