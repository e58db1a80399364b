# ===========================================================================
# top_regions.tcl : spine regions for the top's units
# ===========================================================================

source $::env(FLOW_SCRIPTS)/flow_utils.tcl

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# Spine
# ---------------------------------------------------------------------------

# The spine runs between the facing edges of the two slice columns, from
# the south end channel to the north one, and keeps the macro halo clear
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [dbu $halo_x]
set halo_y [dbu $halo_y]

set middle   [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_x0 [$core xMin]
set spine_x1 [$core xMax]
set lowest   [$core yMax]
set highest  [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TOP_BLOCK_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $middle} {
    set spine_x0 [expr {max($spine_x0, [$box xMax] + $halo_x)}]
  } else {
    set spine_x1 [expr {min($spine_x1, [$box xMin] - $halo_x)}]
  }
  set lowest  [expr {min($lowest, [$box yMin] - $halo_y)}]
  set highest [expr {max($highest, [$box yMax] + $halo_y)}]
}
if {$spine_x1 <= $spine_x0} {
  flow_fail "No spine between the slice columns."
}

# ---------------------------------------------------------------------------
# Unit registers
# ---------------------------------------------------------------------------

# Register names survive synthesis, so each unit is found by the names of
# its registers and clock gates. A register goes to the first region in
# this order whose patterns it matches.
set regions {lanes south middle north}
set patterns [dict create \
  lanes  $::env(TOP_LANE_UNITS) \
  south  $::env(TOP_SOUTH_UNITS) \
  middle $::env(TOP_MIDDLE_UNITS) \
  north  $::env(TOP_NORTH_UNITS)]

# The stages that each slice's return passes on its way south
# (TOP_SLICE_STAGES, named within the slice's scope) join the middle region
# when the slice lies above the die's mid-height, and the south region
# otherwise, so that no return wire runs north and back south again
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set slice_regions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TOP_BLOCK_MASTER)} {
    continue
  }
  set scope [join [lrange [split [string map {\\ ""} [$inst getName]] .] 0 end-1] .]
  set region [expr {[[$inst getBBox] yMin] > $middle_y ? "middle" : "south"}]
  foreach stage $::env(TOP_SLICE_STAGES) {
    lappend slice_regions [string map {[ \\[ ] \\]} "$scope.$stage"] $region
  }
}

set region_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  foreach {prefix region} $slice_regions {
    if {[string match "$prefix.*" $name]} {
      dict set region_of $inst $region
      break
    }
  }
  if {[dict exists $region_of $inst]} {
    continue
  }
  foreach region $regions {
    foreach pattern [dict get $patterns $region] {
      if {[string match "$pattern.*" $name] || [string match $pattern $name]} {
        dict set region_of $inst $region
        break
      }
    }
    if {[dict exists $region_of $inst]} {
      break
    }
  }
}

# ---------------------------------------------------------------------------
# Unit logic
# ---------------------------------------------------------------------------

# Gates keep no unit name after synthesis. A gate joins a unit when every
# register that its output reaches belongs to that unit. Gates shared
# between units, or feeding slices and ports, stay free.
interp recursionlimit {} 20000

proc sink_regions {inst} {
  upvar #0 top_region_of region_of top_sinks sinks
  if {[dict exists $sinks $inst]} {
    return [dict get $sinks $inst]
  }
  dict set sinks $inst {}
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      lappend found free
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set reader [$load getInst]
      set master [$reader getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend found [expr {[dict exists $region_of $reader] ? [dict get $region_of $reader] : "free"}]
      } else {
        lappend found {*}[sink_regions $reader]
      }
    }
  }
  set found [lsort -unique $found]
  dict set sinks $inst $found
  return $found
}

set ::top_region_of $region_of
set ::top_sinks [dict create]
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || ![is_logic_cell $inst]} {
    continue
  }
  set sinks [sink_regions $inst]
  if {[llength $sinks] == 1 && $sinks ne "free"} {
    dict set region_of $inst $sinks
    incr gates
  }
}

# ---------------------------------------------------------------------------
# Region outlines
# ---------------------------------------------------------------------------

# Each region is a stretch of the spine sized from the area of its cells
# at TOP_REGION_UTILIZATION. The lane registers stand at the south end
# next to their pins, with the south units above them. The middle region
# is centred on the die, and the north region ends at the north end. The
# end channels stay outside every region, because a region keeps out all
# other cells, and the port buffers and the gates beside the pins must be
# free to stand there.
set area  [dict create]
set count [dict create]
foreach region $regions {
  dict set area $region 0.0
  dict set count $region 0
}
dict for {inst region} $region_of {
  dict set area $region [expr {[dict get $area $region] + [master_area [$inst getMaster]]}]
  dict incr count $region
}

set utilization $::env(TOP_REGION_UTILIZATION)
set spine_width [microns [expr {$spine_x1 - $spine_x0}]]
proc span_of {area utilization spine_width} {
  return [dbu [expr {$area / $utilization / $spine_width}]]
}

set lanes_y1  [expr {$lowest + [span_of [dict get $area lanes] $utilization $spine_width]}]
set south_y1  [expr {$lanes_y1 + [span_of [dict get $area south] $utilization $spine_width]}]
set half      [expr {[span_of [dict get $area middle] $utilization $spine_width] / 2}]
set centre    [expr {([$die yMin] + [$die yMax]) / 2}]
set north_y0  [expr {$highest - [span_of [dict get $area north] $utilization $spine_width]}]
if {$south_y1 >= $centre - $half || $centre + $half >= $north_y0} {
  flow_fail "The unit regions overlap; the spine is too short for them."
}

set outlines [dict create \
  lanes  [list $spine_x0 $lowest                 $spine_x1 $lanes_y1] \
  south  [list $spine_x0 $lanes_y1               $spine_x1 $south_y1] \
  middle [list $spine_x0 [expr {$centre - $half}] $spine_x1 [expr {$centre + $half}]] \
  north  [list $spine_x0 $north_y0               $spine_x1 $highest]]

# ---------------------------------------------------------------------------
# Regions and groups
# ---------------------------------------------------------------------------

foreach region $regions {
  if {[dict get $count $region] == 0} {
    flow_fail "Region $region holds no cells."
  }
  set fence [odb::dbRegion_create $block $region]
  $fence setRegionType INCLUSIVE
  odb::dbBox_create $fence {*}[dict get $outlines $region]
  set group [odb::dbGroup_create $fence $region]
  dict for {inst member_region} $region_of {
    if {$member_region eq $region} {
      $group addInst $inst
    }
  }
  lassign [dict get $outlines $region] x0 y0 x1 y1
  utl::info FLW 970 [format "Region %-6s %6d cells, %7.1f um2, spine from %.1f to %.1f um" \
    $region [dict get $count $region] [dict get $area $region] [microns $y0] [microns $y1]]
}
utl::info FLW 971 "$gates gates joined the regions of the registers that they feed."
