# ===========================================================================
# cts_post.tcl : SRAM clocks, port budgets and repair after the tree
# ===========================================================================

source $::env(FLOW_SCRIPTS)/flow_utils.tcl
source $::env(FLOW_SCRIPTS)/stage_report.tcl
source $::env(FLOW_SCRIPTS)/route_repair.tcl

# ---------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ---------------------------------------------------------------------------

# Clock insertion delay of a hardened block's own tree, from its view, or
# an empty string for a pin of no listed block
proc block_insertion {pin_name} {
  if {![info exists ::env(BLOCK_CLOCK_INSERTION)]} {
    return ""
  }
  foreach {pattern insertion} $::env(BLOCK_CLOCK_INSERTION) {
    if {[string match $pattern $pin_name]} {
      return $insertion
    }
  }
  return ""
}

proc pin_insertion {pin_name} {
  set insertion [block_insertion $pin_name]
  return [expr {$insertion eq "" ? 0.0 : $insertion}]
}

# Nets of the ungated tree, from the clock port down through tree buffers
# alone, that feed clock pins of sinks; the SRAMs may only join these.
proc ungated_leaf_nets {root_nets tree_masters} {
  set leaves {}
  set pending $root_nets
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set feeds_sink 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[lsearch -exact $tree_masters [[$inst getMaster] getName]] >= 0} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set feeds_sink 1
      }
    }
    if {$feeds_sink} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc cell_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

set block [ord::get_db_block]
set tree_masters [concat $::env(CTS_BUF_LIST) $::env(CTS_ROOT_BUF)]
set root_nets {}
foreach entry $::sram_clock_pins {
  set net [$block findNet [lindex $entry 2]]
  if {[lsearch -exact $root_nets $net] < 0} {
    lappend root_nets $net
  }
}
set leaves [ungated_leaf_nets $root_nets $tree_masters]
if {[llength $::sram_clock_pins] > 0 && [llength $leaves] == 0} {
  flow_fail "The clock tree has no ungated leaf net for the SRAM clock pins."
}

proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# Late arrivals at the clock pins of registers and SRAMs, leaving out the
# instances named, on one clock or on all
proc register_arrivals {excluded_names {clock ""}} {
  set arrivals {}
  if {$clock eq ""} {
    set pins [all_registers -edge_triggered -clock_pins]
  } else {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  }
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    if {[block_pin $pin_name]} {
      continue
    }
    if {[lsearch -exact $excluded_names [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]] >= 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e20} {
      lappend arrivals [expr {$arrival + [pin_insertion $pin_name]}]
    }
  }
  return $arrivals
}

# Hardened blocks count as registers to the timer, but their own trees
# follow their clock pins, so they are judged apart from the registers,
# unless their view's insertion delay is given: those count where their
# own registers are clocked
proc block_pin {pin_name} {
  set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock] && [block_insertion $pin_name] eq ""
                && ![matches_any [[$inst getMaster] getName] $::env(CTS_DETACHED_MACROS)]}]
}

# Clock pins of one clock with their late arrivals: registers and SRAMs
# (kind 0), blocks judged apart (kind 1), blocks whose view's insertion
# delay is given (kind 2)
proc pin_kind {pin_name} {
  if {[block_pin $pin_name]} {
    return 1
  }
  return [expr {[block_insertion $pin_name] eq "" ? 0 : 2}]
}

proc register_arrival_pins {clock {kind 0}} {
  set entries {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[pin_kind [get_full_name $pin]] != $kind} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e20} {
      lappend entries [list [get_full_name $pin] $arrival]
    }
  }
  return $entries
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max([llength $values], 1)}]
}

# Tree nets from the input of a leaf buffer upwards, nearest first
proc ancestor_nets {leaf_buffer levels} {
  set nets {}
  set inst $leaf_buffer
  for {set level 0} {$level < $levels} {incr level} {
    set net [[cell_input $inst] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend nets $net
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
  }
  return $nets
}

# Each SRAM gets a buffer of its own, placed on the logic side of its clock
# pin. The inner columns' pins face a channel without rows, so that buffer
# can stand up to 45 um from the pin. Its tree net, above one of the leaf
# buffers nearest the pin, and its size are chosen to bring the SRAM's
# clock arrival nearest to the registers' mean.
estimate_parasitics -placement
set sram_clock ""
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[llength $::sram_clock_pins] > 0 && [get_full_name $source] eq [lindex $::sram_clock_pins 0 2]} {
      set sram_clock $clock
    }
  }
}
set ::sram_clock_leaves 4
set target [mean [register_arrivals [lmap entry $::sram_clock_pins {lindex $entry 0}] $sram_clock]]
set db [ord::get_db]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Leaf nets by the distance of their drivers from the pin
  set by_distance {}
  foreach net $leaves {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend by_distance [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [$driver getInst]]
  }
  set nearby [lmap entry [lrange [lsort -real -index 0 $by_distance] 0 [expr {$::sram_clock_leaves - 1}]] {lindex $entry 1}]
  set nearest [lindex $nearby 0]

  set name [string map {/ _ . _ \\ {} [ _ ] _} "clkbuf_sram_${inst_name}"]
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [cell_output $buffer] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$pin_x - [dbu 3.0] - [[$buffer getMaster] getWidth]}] $pin_y
  $buffer setPlacementStatus PLACED
  [cell_input $buffer] connect [[cell_input $nearest] getNet]
  global_connect
  detailed_placement

  # The nets above each of the nearest leaf buffers are tried, because the
  # nearest driver alone can be an upper branch of the tree whose arrival
  # lies far before the registers' mean (64 ps in one placement)
  set parents {}
  foreach leaf_buffer $nearby {
    foreach parent [ancestor_nets $leaf_buffer 3] {
      if {[lsearch -exact $parents $parent] < 0} {
        lappend parents $parent
      }
    }
  }
  set best {}
  foreach parent $parents {
    [cell_input $buffer] disconnect
    [cell_input $buffer] connect $parent
    foreach master_name $::env(CTS_BUF_LIST) {
      $buffer swapMaster [$db findMaster $master_name]
      estimate_parasitics -placement
      set error [expr {abs([pin_arrival $iterm] - $target)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $parent $master_name [pin_arrival $iterm]]
      }
    }
  }
  lassign $best error parent master_name arrival
  [cell_input $buffer] disconnect
  [cell_input $buffer] connect $parent
  $buffer swapMaster [$db findMaster $master_name]
  utl::info FLW 941 [format "%s/%s clocked by %s (%s) on %s: arrival %.1f ps against a register mean of %.1f ps." \
    $inst_name $pin_name $name $master_name [$parent getName] $arrival $target]
}
detailed_placement

# ---------------------------------------------------------------------------
# Propagated clocks and port budgets
# ---------------------------------------------------------------------------

# The port delays count from the mean clock arrival at the registers, so
# the constraints are read again over the built tree.
read_layout_constraints
estimate_parasitics -placement
report_stage cts_built

# Tree by sink group
# Registers are grouped by the unit that holds them (the first level of the
# hierarchy, with generate indices kept), clock gates are listed one by one
# with the arrival at their clock pin, and hardened blocks by pin, with the
# insertion delay of their own tree added where their view gives it.
proc unit_of {inst_name} {
  set parts [split $inst_name .]
  if {[string match g_* [lindex $parts 0]] && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

set groups [dict create]
foreach clock [all_clocks] {
  foreach entry [register_arrival_pins $clock 0] {
    lassign $entry pin_name arrival
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    dict lappend groups [list [get_name $clock] [unit_of $inst_name]] $arrival
  }
}
set tree_report [open $::env(REPORTS_DIR)/cts_tree_groups.rpt w]
puts $tree_report "Late clock arrivals at SS on the built tree, before repair (ps)"
puts $tree_report [format "%-6s %-40s %7s %9s %9s %9s" clock "registers of unit" count min mean max]
foreach key [lsort -dictionary [dict keys $groups]] {
  set values [dict get $groups $key]
  puts $tree_report [format "%-6s %-40s %7d %9.1f %9.1f %9.1f" {*}$key [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}
puts $tree_report ""
puts $tree_report [format "%-58s %9s %9s" "clock gate" "CLK" "GCLK"]
foreach inst [lsort -dictionary [lmap cell [get_cells -hierarchical $::env(SCAN_CLOCK_GATE_INSTANCES)] {get_full_name $cell}]] {
  set arrivals {}
  foreach pin_name {CLK GCLK} {
    set pin [get_pins -quiet $inst/$pin_name]
    lappend arrivals [expr {[llength $pin] ? [get_property $pin arrival_max_rise] : "-"}]
  }
  puts $tree_report [format "%-58s %9s %9s" $inst {*}[lmap value $arrivals {
    expr {$value eq "-" ? "-" : [format %.1f $value]}}]]
}
puts $tree_report ""
puts $tree_report [format "%-40s %9s %9s %9s" "block clock pin" "pin" "own tree" "registers"]
foreach clock [all_clocks] {
  foreach entry [lsort -dictionary -index 0 [concat [register_arrival_pins $clock 1] [register_arrival_pins $clock 2]]] {
    lassign $entry pin_name arrival
    set insertion [block_insertion $pin_name]
    puts $tree_report [format "%-40s %9.1f %9s %9s" $pin_name $arrival \
      [expr {$insertion eq "" ? "-" : $insertion}] \
      [expr {$insertion eq "" ? "-" : [format %.1f [expr {$arrival + $insertion}]]}]]
  }
}
close $tree_report

# Worst paths on the built tree
# Start, end, slack, launch clock arrival, data path delay and required
# time of the worst setup path to each of the 20 worst ends, for the
# comparison with the placement (make measure-tree).
set built_paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set points [get_property $path points]
  set launch [get_property [lindex $points 0] arrival]
  lappend built_paths [list [get_property $path slack] [format "%s %s %.2f %.2f %.2f %.2f" \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property $path slack] $launch [expr {[get_property $path arrival] - $launch}] \
    [get_property $path required]]]
}
set paths_file [open $::env(REPORTS_DIR)/cts_built_paths.txt w]
foreach entry [lrange [lsort -real -index 0 $built_paths] 0 19] {
  puts $paths_file [lindex $entry 1]
}
close $paths_file

# Skew bound
# The spread of late arrivals over the register and SRAM clock pins of each
# clock, with no variation applied, is held to CTS_MAX_SKEW. A hardened
# block whose view's insertion delay is given counts at its pin's arrival
# plus that delay, where its own registers are clocked.
set skew_report [open $::env(REPORTS_DIR)/cts_skew.rpt w]
set worst_spread 0.0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set arrivals [register_arrivals {} $clock]
  if {[llength $arrivals] == 0} {
    flow_fail "Clock '$clock_name' reaches no register."
  }
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  set worst_spread [expr {max($worst_spread, $spread)}]
  puts $skew_report "Clock $clock_name"
  puts $skew_report [format "  %-26s %8d" "clock pins" [llength $arrivals]]
  puts $skew_report [format "  %-26s %8.1f ps" "earliest late arrival" [tcl::mathfunc::min {*}$arrivals]]
  puts $skew_report [format "  %-26s %8.1f ps" "mean late arrival" [mean $arrivals]]
  puts $skew_report [format "  %-26s %8.1f ps" "latest late arrival" [tcl::mathfunc::max {*}$arrivals]]
  puts $skew_report [format "  %-26s %8.1f ps" "spread" $spread]
  foreach entry [lrange [lsort -real -index 1 [register_arrival_pins $clock]] 0 4] {
    puts $skew_report [format "  early %8.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  foreach entry [lsort -real -index 1 [concat [register_arrival_pins $clock 1] [register_arrival_pins $clock 2]]] {
    set insertion [block_insertion [lindex $entry 0]]
    if {$insertion eq ""} {
      puts $skew_report [format "  block %8.1f ps  %s, before the block's own tree" [lindex $entry 1] [lindex $entry 0]]
    } else {
      puts $skew_report [format "  block %8.1f ps  %s, %.1f ps with the block's own tree" \
        [lindex $entry 1] [lindex $entry 0] [expr {[lindex $entry 1] + $insertion}]]
    }
  }
  utl::info FLW 943 [format "Clock %s arrivals spread over %.1f ps, bound %.1f ps." $clock_name $spread $::env(CTS_MAX_SKEW)]
}
puts $skew_report [format "%-28s %8.1f ps" "bound" $::env(CTS_MAX_SKEW)]
close $skew_report
if {$worst_spread > $::env(CTS_MAX_SKEW)} {
  flow_fail [format "Clock arrivals spread over %.1f ps, above the bound of %.1f ps." $worst_spread $::env(CTS_MAX_SKEW)]
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

repair_stage_timing $::env(CTS_SETUP_MARGIN) $::env(CTS_HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::flow_stage cts
source $::env(FLOW_SCRIPTS)/vt_cap.tcl
estimate_parasitics -placement
report_stage cts
