# ===========================================================================
# flow_utils.tcl : procedures common to the layout scripts
# ===========================================================================

proc read_pairs {path} {
  set pairs [dict create]
  set channel [open $path r]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} {
      dict set pairs [lindex $line 0] [lindex $line 1]
    }
  }
  close $channel
  return $pairs
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_excluded_patterns {} {
  if {[info exists ::env(SCAN_EXCLUDED_FLOPS)]} {
    return $::env(SCAN_EXCLUDED_FLOPS)
  }
  return {}
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Only cells with a logic function count; taps, fill and decap do not
proc is_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [expr {[$master getType] eq "CORE"}]
}

proc flow_fail {message} {
  utl::error FLW 990 $message
}

# Origin and pitch (dbu) of the tracks that tracks.tcl left out of a layer
proc reserved_track_grid {layer_name} {
  set block [ord::get_db_block]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set origins {}
  for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
    lassign [$grid getGridPatternY $i] origin count step
    lappend origins $origin
  }
  # One track of every group is left out, so a group holds one more track
  # than there are patterns
  set every [expr {[llength $origins] + 1}]
  if {[info exists ::env(RESERVED_TRACK_EVERY)] && $::env(RESERVED_TRACK_EVERY) != $every} {
    flow_fail "$layer_name has [llength $origins] track patterns, not [expr {$::env(RESERVED_TRACK_EVERY) - 1}]."
  }
  set pitch [expr {$step / $every}]
  set first [tcl::mathfunc::min {*}$origins]
  for {set k 0} {$k < $every} {incr k} {
    if {[lsearch -exact $origins [expr {$first + $k * $pitch}]] < 0} {
      return [list [expr {$first + $k * $pitch}] $step]
    }
  }
  flow_fail "$layer_name has no reserved track."
}

# Steps that repair timing outside the stock flow's own set_dont_use calls
# must bar the kit's don't-use cells themselves
proc apply_dont_use {} {
  if {![info exists ::env(DONT_USE_CELLS)] || $::env(DONT_USE_CELLS) eq ""} {
    flow_fail "DONT_USE_CELLS is not set."
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

# Parasitics of the layout in this session, extracted by OpenRCX in a
# session of its own from a DEF, as sign-off extracts them. The layout
# tool's own extraction reads 5 to 9% more capacitance on the same wires.
proc extract_as_signoff {def spef log} {
  write_def $def
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) \
    [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]]
  if {[catch {exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
                EXTRACT_CUT_OHMS=$::env(EXTRACT_CUT_OHMS) RCX_RULES=$::env(RCX_RULES) \
                openroad -no_splash -no_init -threads 1 -exit $::env(FLOW_SCRIPTS)/final_extract.tcl \
                > $log 2>@1} message]} {
    flow_fail "Extraction of $def failed, see $log: $message"
  }
  if {![file exists $spef]} {
    flow_fail "Extraction of $def wrote no $spef, see $log."
  }
}
