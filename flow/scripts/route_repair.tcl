# ===========================================================================
# route_repair.tcl : setup repair, then hold repair with hold buffers
# ===========================================================================

source $::env(FLOW_SCRIPTS)/flow_utils.tcl

# Options that hold the layout tool's repair to the paths that miss a
# margin, where the tool has them (LAYOUT_TOOL_REPAIR sets
# ::held_repair_args(setup) and ::held_repair_args(hold))
if {[info exists ::env(LAYOUT_TOOL_REPAIR)]} {
  source $::env(LAYOUT_TOOL_REPAIR)
}

proc held_repair_args {kind held} {
  if {$held && [info exists ::held_repair_args($kind)]} {
    return $::held_repair_args($kind)
  }
  return {}
}

# Reads the level's constraints over the built tree
proc read_layout_constraints {} {
  set ::clock_tree_built 1
  source $::env(LAYOUT_SDC_FILE)
}

# Hold repair at both corners, with the inputs' hold requirement lowered by
# the port hold margin; the constraints are read again afterwards
proc repair_stage_hold {hold_margin setup_margin {held 0}} {
  # Input hold margin
  # Input budgets count from the register nearest the mean clock arrival,
  # which moves by a few ps once the tree is routed and extracted. Hold at
  # the inputs is repaired against a minimum delay that much lower, and
  # the constraints are read again afterwards.
  foreach group $::env(PORT_HOLD_GROUPS) {
    lassign [split $group :] clock pattern
    set ports [get_ports $pattern]
    if {[llength $ports] == 0} {
      flow_fail "Port hold group '$group' matches no port."
    }
    set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$::env(PORT_HOLD_MARGIN)}] $ports
  }

  # A held repair leaves hold alone where every end meets the margin
  set hold_slack [worst_slack -min]
  if {$held && $hold_slack >= $hold_margin} {
    utl::info FLW 934 [format "Hold WNS %.1f ps meets the %.1f ps margin; hold is not repaired." $hold_slack $hold_margin]
    read_layout_constraints
    return
  }

  # Hold is repaired with the generated hold-buffer list alone: every other
  # buffer is barred for that call, and the kit's don't-use list is put
  # back afterwards.
  set buffers {}
  foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer]} {
      lappend buffers $cell
    }
  }
  set_dont_use $buffers
  foreach name $::env(HOLD_BUFFERS) {
    unset_dont_use [get_lib_cells */$name]
  }
  # Hold padding keeps the stage's setup margin. Given none, it padded the
  # nets after the ingress skid multiplexers, which the ing_valid paths
  # share with the ing_data paths, and took the top's tree stage from
  # +50.3 ps to +0.8 ps; no setup repair can take hold buffers out again.
  repair_timing -hold -verbose -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) {*}[held_repair_args hold $held]
  unset_dont_use $buffers
  apply_dont_use

  read_layout_constraints
}

# A held repair (held = 1) changes nothing where the stage meets its
# margins, and changes only the paths that miss them
proc repair_stage_setup {setup_margin held} {
  set setup_slack [worst_slack -max]
  if {$held && $setup_slack >= $setup_margin} {
    utl::info FLW 935 [format "Setup WNS %.1f ps meets the %.1f ps margin; setup is not repaired." $setup_slack $setup_margin]
    return
  }
  repair_timing -setup -verbose -setup_margin $setup_margin {*}[held_repair_args setup $held]
}

proc repair_stage_timing {setup_margin hold_margin {held 0}} {
  apply_dont_use
  repair_stage_setup $setup_margin $held
  repair_stage_hold $hold_margin $setup_margin $held

  # Setup once more
  # Hold buffers also lengthen paths that setup needs. At the top's tree
  # 3,263 of them took setup from +42.9 ps to +0.7 ps, so a level that sets
  # REPAIR_SETUP_AFTER_HOLD repairs setup to the stage's margin again.
  if {$::env(REPAIR_SETUP_AFTER_HOLD)} {
    repair_stage_setup $setup_margin $held
  }

  # Hold once more
  # That setup repair sizes drivers up and takes hold back. At the top's
  # global route it left hold at +0.1 ps against a 2 ps margin (trial X3),
  # so a level that sets REPAIR_HOLD_AFTER_SETUP repairs hold last.
  if {$::env(REPAIR_HOLD_AFTER_SETUP)} {
    repair_stage_hold $hold_margin $setup_margin $held
  }
}

# ---------------------------------------------------------------------------
# Design repair held to the nets that fail a limit
# ---------------------------------------------------------------------------

# Nets of the pins that break a slew, capacitance or fanout limit, from the
# timer's list of violators, which is written to the report given
proc electrical_violation_nets {report} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set nets {}
  set stream [open $report r]
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
    }
    if {[llength $net] != 1} {
      close $stream
      flow_fail "The violator '$name' in $report names no pin or port on one net."
    }
    dict set nets [get_full_name $net] $net
  }
  close $stream
  return [dict values $nets]
}

# The design repair, on the nets that break a limit and no others. The
# layout tool's design repair also buffers nets that break no limit, 17,944
# of them at the top's global routes in trial N5 for 2 failing nets, so
# every other net is held as it is while it runs.
proc repair_design_on_failing_nets {report} {
  set failing [electrical_violation_nets $report]
  if {[llength $failing] == 0} {
    flow_fail "Limits fail on the global routes, but $report lists no violating pin."
  }
  set names [dict create]
  foreach net $failing {
    dict set names [get_full_name $net] 1
  }
  set held {}
  foreach net [get_nets *] {
    if {![dict exists $names [get_full_name $net]]} {
      lappend held $net
    }
  }
  utl::info FLW 937 [format "Design repair on %d nets that fail a limit; %d other nets are held." \
    [llength $failing] [llength $held]]
  set_dont_touch $held
  repair_design -verbose
  unset_dont_touch $held
}
