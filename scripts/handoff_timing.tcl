# ===========================================================================
# handoff_timing.tcl : port paths of a level timed at two corners
# ===========================================================================

set source $::env(TIMING_SOURCE)
set out    $::env(TIMING_OUT)

foreach name {TIMING_DESIGN_FILE TIMING_SPEF TIMING_SDC} {
  if {![file exists $::env($name)]} {
    error "$name names $::env($name), which does not exist."
  }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(TIMING_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

if {[file extension $::env(TIMING_DESIGN_FILE)] eq ".v"} {
  read_verilog $::env(TIMING_DESIGN_FILE)
  link_design $::env(TIMING_TOP)
} else {
  read_db $::env(TIMING_DESIGN_FILE)
}
read_spef $::env(TIMING_SPEF)

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# ---------------------------------------------------------------------------
# Port paths
# ---------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, for each interface
# from its input ports to registers and from registers to its outputs
set listing [open $out w]
puts $listing [join {source interface direction check corner endpoints slack_ps startpoint endpoint} "\t"]
foreach interface $::env(TIMING_INTERFACES) {
  foreach direction {in out} {
    set port_direction [expr {$direction eq "in" ? "input" : "output"}]
    set ports [get_ports -quiet -filter "direction == $port_direction" ${interface}_*]
    if {[llength $ports] == 0} {
      error "No $port_direction port matches ${interface}_*."
    }
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach {check delay corner} {setup max slow hold min fast} {
      set ends [find_timing_paths $side $ports -path_delay $delay -scenes $corner \
                  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        error "No $check path $side the ${interface}_ $port_direction ports at the $corner corner."
      }
      set worst [lindex $ends 0]
      set slack [expr {[$worst slack] * 1e12}]
      puts $listing [join [list $source $interface $direction $check $corner [llength $ends] \
                             [format %.2f $slack] \
                             [get_full_name [get_property $worst startpoint]] \
                             [get_full_name [get_property $worst endpoint]]] "\t"]
    }
  }
}
close $listing
puts "port paths: $out"
