# ===========================================================================
# rc_fit_lengths.tcl : wire lengths that the estimates see, by layer
# ===========================================================================

foreach lib $::env(RC_LIBS) {
  read_liberty $lib
}
read_db $::env(RC_ODB)

set out $::env(RC_PROBES)
file mkdir $out
set tech [ord::get_db_tech]
set top [[$tech findLayer $::env(RC_MAX_LAYER)] getRoutingLevel]
set metals {}
set cuts {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top} {
    lappend metals [$layer getName]
  } elseif {[$layer getType] eq "CUT" && [$layer getRoutingLevel] == 0 && [$layer getUpperLayer] ne "NULL"} {
    lappend cuts [$layer getName]
  }
}

# One probe per metal layer. That layer alone gets 1 fF/um and the cut above
# it alone 1 kohm, so each net's total capacitance in the probe's SPEF is its
# estimated length on the layer, and its total resistance its via count.
foreach metal $metals {
  foreach layer $metals {
    set_layer_rc -layer $layer -resistance 0 -capacitance [expr {$layer eq $metal ? 1.0 : 0.0}]
  }
  set above [[$tech findLayer $metal] getUpperLayer]
  foreach cut $cuts {
    set_layer_rc -via $cut -resistance [expr {$above ne "NULL" && [$above getName] eq $cut ? 1.0 : 0.0}]
  }
  estimate_parasitics -global_routing -spef_file $out/grt_$metal.spef
}

# Placement estimate, which takes set_wire_rc alone
set_wire_rc -signal -resistance 0 -capacitance 1.0
set_wire_rc -clock -resistance 0 -capacitance 1.0
estimate_parasitics -placement -spef_file $out/placement.spef

report_wire_length -net [get_nets *] -global_route -detailed_route -verbose \
  -file $out/lengths.txt

# Clock nets, which get their own placement value
set clocks [open $out/clock_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $clocks [$net getName]
  }
}
close $clocks
