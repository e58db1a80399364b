# ===========================================================================
# flat_timing.tcl : both levels timed flat at one corner
# ===========================================================================

set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out

foreach name {FLAT_TOP_SPEF FLAT_BLOCK_SPEF FLAT_SDC} {
  if {$::env($name) ne "" && ![file exists $::env($name)]} {
    error "$name names $::env($name), which does not exist."
  }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

read_spef $::env(FLAT_TOP_SPEF)

# Each copy of the block reads the block's own extraction
set blocks {}
if {$::env(FLAT_BLOCKS) ne ""} {
  set listing [open $::env(FLAT_BLOCKS) r]
  set blocks [split [string trim [read $listing]] "\n"]
  close $listing
}
foreach block $blocks {
  read_spef -path $block $::env(FLAT_BLOCK_SPEF)
}

report_parasitic_annotation -report_unannotated > $out/${corner}_annotation.rpt

# ---------------------------------------------------------------------------
# Annotation check
# ---------------------------------------------------------------------------

# Loads on the net of a driver pin or input port, or -1 for a name that
# the linked design does not hold
proc driver_loads {name} {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    set net [get_nets -quiet -of_objects $port]
  } else {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      return -1
    }
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq ""} {
    return 0
  }
  set loads 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] in {input inout}} {
      incr loads
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] in {output inout}} {
      incr loads
    }
  }
  return $loads
}

# Outputs that drive nothing (unused adder carries, SRAM bits beyond the
# stored word, unread inputs) have no wires and so no parasitics; they are
# counted apart. Every other driver must be annotated in full.
set listing [open $out/${corner}_annotation.rpt r]
set section ""
set unloaded 0
set missing {}
set partial {}
foreach line [split [read $listing] "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
    set reported($section) $count
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  if {$section eq "partial"} {
    lappend partial $name
  } elseif {[driver_loads $name] == 0} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
close $listing
if {![info exists reported(none)] || ![info exists reported(partial)]} {
  error "The parasitic annotation report does not give both counts of unannotated drivers."
}
if {$reported(none) != $unloaded + [llength $missing] || $reported(partial) != [llength $partial]} {
  error "The parasitic annotation report lists other drivers than it counts."
}
if {[llength $missing] > 0 || [llength $partial] > 0} {
  set examples [lrange [concat $missing $partial] 0 9]
  error "[llength $missing] drivers with loads have no parasitics and [llength $partial] have them only in part,\
         for example: [join $examples {, }]"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# ---------------------------------------------------------------------------
# Whole design
# ---------------------------------------------------------------------------

set summary [open $out/${corner}_summary.txt w]
puts $summary "corner $corner"
puts $summary "blocks [llength $blocks]"
puts $summary "cells [llength [get_cells *]]"
puts $summary "parasitics $::env(FLAT_TOP_SPEF)"
if {[llength $blocks] > 0} {
  puts $summary "block_parasitics $::env(FLAT_BLOCK_SPEF)"
}
puts $summary "unannotated_loaded [llength $missing]"
puts $summary "unannotated_unloaded $unloaded"
puts $summary "partially_annotated [llength $partial]"
puts $summary "setup_wns [worst_slack -max]"
puts $summary "setup_tns [total_negative_slack -max]"
puts $summary "hold_wns [worst_slack -min]"
puts $summary "hold_tns [total_negative_slack -min]"
close $summary

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $out/${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $out/${corner}_hold.rpt

# ---------------------------------------------------------------------------
# Paths across the block boundary
# ---------------------------------------------------------------------------

# The worst path to every endpoint that a block's port lies on, with the
# clock paths of both registers
set path_limit 1000000
foreach {direction pin_direction} {into input out output} {
  set pins {}
  foreach block $blocks {
    set pins [concat $pins [get_pins -filter "direction == $pin_direction" $block/*]]
  }
  if {[llength $blocks] > 0 && [llength $pins] == 0} {
    error "The blocks have no $pin_direction pins in the linked design."
  }
  foreach {side check} {max setup min hold} {
    set file $out/${corner}_${direction}_${check}.json
    if {[llength $pins] == 0} {
      set empty [open $file w]
      puts $empty {{"checks": []}}
      close $empty
      continue
    }
    report_checks -through $pins -path_delay $side -group_path_count $path_limit \
      -endpoint_path_count 1 -format json > $file
  }
}
