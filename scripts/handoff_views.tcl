# ===========================================================================
# handoff_views.tcl : a level's hand-off views read back
# ===========================================================================

set design $::env(VIEW_DESIGN)

foreach name {VIEW_LEF VIEW_NETLIST VIEW_SPEF} {
  if {![file exists $::env($name)]} {
    error "$name names $::env($name), which does not exist."
  }
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

foreach lef $::env(VIEW_KIT_LEFS) {
  read_lef $lef
}
read_lef $::env(VIEW_LEF)

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$::env(VIEW_LEF) holds no macro $design."
}
if {[$master getType] ne "BLOCK" || [$master getWidth] <= 0 || [$master getHeight] <= 0} {
  error "$design in $::env(VIEW_LEF) is not a block with an outline."
}
set abstract_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    incr abstract_pins
  }
}
puts "view lef: $design [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um,\
      $abstract_pins pins"

# ---------------------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------------------

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
  set library [file rootname [file tail $lib]]
  set cell [get_lib_cells -quiet $library/$design]
  if {[llength $cell] != 1} {
    error "$lib holds no cell $design in a library named $library."
  }
  set lib_pins [llength [get_lib_pins -quiet $library/$design/*]]
  if {$lib_pins != $abstract_pins} {
    error "$lib gives $design $lib_pins pins, the abstract $abstract_pins."
  }
  puts "view liberty: $library, $lib_pins pins"
}

# ---------------------------------------------------------------------------
# Netlist and parasitics
# ---------------------------------------------------------------------------

foreach lib $::env(VIEW_CELL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $design

set ports [llength [get_ports *]]
if {$ports != $abstract_pins} {
  error "$::env(VIEW_NETLIST) gives $design $ports ports, the abstract $abstract_pins."
}
puts "view netlist: [llength [get_cells *]] instances, $ports ports"

read_spef $::env(VIEW_SPEF)

# Drivers with loads must all be annotated. Outputs that drive nothing
# have no wire, so no parasitics, and are passed by.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
    set counted($section) $count
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet -of_objects [get_ports -quiet $name]] \
                            : [get_nets -quiet -of_objects $pin]}]
  if {$section eq "partial" || ($net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1)} {
    incr missing
  }
}
if {![info exists counted(none)] || ![info exists counted(partial)]} {
  error "The parasitic annotation report does not give both counts of unannotated drivers."
}
if {$missing > 0} {
  error "$::env(VIEW_SPEF) leaves $missing loaded drivers without parasitics, or with them in part."
}
puts "view spef: every loaded driver annotated ($counted(none) unloaded drivers without wires)"

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Each mode is read over the last one, which is enough to show that every
# command of each file applies to the netlist
foreach sdc $::env(VIEW_SDCS) {
  read_sdc $sdc
  if {[llength [all_clocks]] == 0} {
    error "$sdc defines no clock."
  }
  puts "view sdc: [file tail $sdc], [llength [all_clocks]] clocks"
}
