# ===========================================================================
# check_physical.tcl : macros, supplies, scan and cell census of a layout
# ===========================================================================

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
    fail_check "Macro $name is [$inst getPlacementStatus], not fixed."
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail_check "Macro $name lies outside the core."
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail_check "Macro $name is off the manufacturing grid."
  }
  if {[lsearch -exact $::env(CHECK_MACRO_ORIENTATIONS) [$inst getOrient]] < 0} {
    fail_check "Macro $name is [$inst getOrient]."
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail_check "Macro $name overlaps [$other getName]."
    }
  }
}
# check_placement stops with an error on a fault and returns nothing else
if {[catch {check_placement -verbose -report_file_name $reports/placement_faults.rpt} message]} {
  fail_check "Placement faults: $message"
} elseif {$message ne "" && $message != 0} {
  fail_check "$message placement faults (check_placement)."
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 20} {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies > 0} {
  fail_check "$open_supplies supply pins are not on a supply net."
}
foreach net [$block getNets] {
  if {[lsearch -exact {POWER GROUND} [$net getSigType]] < 0} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] -error_file $reports/grid_[$net getName].rpt} message]} {
    fail_check "Supply grid of [$net getName] is not connected: $message"
  }
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

set unstitched 0
set scan_flops 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  incr scan_flops
  if {[$si getNet] eq "NULL" || [[$inst findITerm SE] getNet] eq "NULL"} {
    incr unstitched
  }
}
if {$unstitched > 0} {
  fail_check "$unstitched scan flops have an open scan input or enable."
}

# ---------------------------------------------------------------------------
# Barred cells
# ---------------------------------------------------------------------------

# Only the scan swap may bring scan flops and only the RTL's wrapper clock
# gates; no other cell of the don't-use list may stand in the layout
set scan_twins [dict values [read_pairs $::env(KIT_SCAN_MAP)]]
set barred 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![is_logic_cell $inst] || ![matches_any $name $::env(CHECK_DONT_USE)]} {
    continue
  }
  if {[lsearch -exact $scan_twins $name] >= 0} {
    continue
  }
  if {[matches_any $name $::env(SCAN_CLOCK_GATES)] &&
      [matches_any [$inst getName] $::env(SCAN_CLOCK_GATE_INSTANCES)]} {
    continue
  }
  incr barred
  if {$barred <= 20} {
    puts "Barred cell [$inst getName] ($name)"
  }
}
if {$barred > 0} {
  fail_check "$barred instances of don't-use cells."
}

# ---------------------------------------------------------------------------
# Cell census and Vt share
# ---------------------------------------------------------------------------

source $::env(KIT_VT_RULE)
set logic 0
set slvt 0
set flops 0
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[is_logic_cell $inst]} {
    incr logic
    set cell_area [expr {$cell_area + $area}]
    if {[string match $::vt_cap_pattern [$master getName]]} {
      incr slvt
    }
    if {[$master isSequential]} {
      incr flops
    }
  } else {
    set physical_area [expr {$physical_area + $area}]
  }
}
if {$slvt > floor($::vt_cap_share * $logic)} {
  fail_check "SLVT cells $slvt of $logic exceed the cap of $::vt_cap_share."
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area + $physical_area) / $core_area}]

