# ===========================================================================
# scan_swap.tcl : replace plain flops by their scan twins
# ===========================================================================

source $::env(FLOW_SCRIPTS)/flow_utils.tcl

set db       [ord::get_db]
set block    [ord::get_db_block]
set scan_map [read_pairs $::env(KIT_SCAN_MAP)]
set excluded [scan_excluded_patterns]
set twins    [dict values $scan_map]

# ---------------------------------------------------------------------------
# Scan enable net
# ---------------------------------------------------------------------------

set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
  flow_fail "No scan enable port $::env(SCAN_ENABLE_PORT)."
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $enable_net
}

# ---------------------------------------------------------------------------
# Cells that only this step and the RTL may bring
# ---------------------------------------------------------------------------

# Scan flops and clock gates are barred in synthesis, so before the swap no
# scan flop may exist and every clock gate must be a wrapper's instance
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[lsearch -exact $twins $name] >= 0} {
    flow_fail "[$inst getName] is a $name before the scan swap."
  }
  if {[matches_any $name $::env(SCAN_CLOCK_GATES)] &&
      ![matches_any [$inst getName] $::env(SCAN_CLOCK_GATE_INSTANCES)]} {
    flow_fail "Clock gate [$inst getName] does not come from the clock gate wrapper."
  }
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

# The twin has two more pins, which swapMaster refuses, so a new instance
# takes the flop's name, place and connections. Its scan input stays open
# until the chains are stitched after global placement.
proc replace_flop {inst twin} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $twin $name]
  if {$scan eq "NULL"} {
    flow_fail "Could not create the scan twin of $name."
  }
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    set iterm [$scan findITerm $pin]
    if {$iterm eq "NULL"} {
      flow_fail "[$twin getName] has no pin $pin for $name."
    }
    $iterm connect $net
  }
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  return $scan
}

set swapped 0
set left_plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[lsearch -exact $twins $name] >= 0 || [matches_any $name $::env(SCAN_CLOCK_GATES)]} {
    continue
  }
  if {[matches_any [$inst getName] $excluded]} {
    lappend left_plain [$inst getName]
    continue
  }
  if {![dict exists $scan_map $name]} {
    flow_fail "Flop [$inst getName] ($name) has no scan twin and is not excluded."
  }
  set scan [replace_flop $inst [$db findMaster [dict get $scan_map $name]]]
  [$scan findITerm SE] connect $enable_net
  incr swapped
}

utl::info FLW 920 "Scan swap: $swapped flops replaced, [llength $left_plain] left plain by rule."
foreach name $left_plain {
  utl::info FLW 921 "Left plain: $name"
}
