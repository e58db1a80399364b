# ===========================================================================
# top_scan_stitch.tcl : top scan segments stitched behind the slices
# ===========================================================================

source $::env(FLOW_SCRIPTS)/flow_utils.tcl

set db       [ord::get_db]
set block    [ord::get_db_block]
set scan_map [read_pairs $::env(KIT_SCAN_MAP)]
set twins    [dict values $scan_map]

# ---------------------------------------------------------------------------
# Clock domain of each scan flop
# ---------------------------------------------------------------------------

# Walks from a clock pin back through buffers, inverters and clock gates to
# the port that drives it
proc clock_port {net} {
  for {set step 0} {$step < 64} {incr step} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $twins [[$inst getMaster] getName]] < 0} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set port [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
  if {$port eq $::env(SCAN_CORE_CLOCK)} {
    lappend core_flops $inst
  } elseif {$port eq $::env(SCAN_FABRIC_CLOCK)} {
    lappend fabric_flops $inst
  } else {
    flow_fail "Scan flop [$inst getName] is clocked from '$port', which has no chain."
  }
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------

# Flops are taken in bands from south to north, west to east and back in
# turn
set band [dbu $::env(SCAN_BAND_HEIGHT)]

proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "No port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# A buffer from the last flop of a chain to its scan output port, placed
# on that flop
proc scan_out_buffer {from_net out_net chain last_flop} {
  lassign $::env(SCAN_BUFFER) cell input output
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] "scan_out_buffer_$chain"]
  [$buffer findITerm $input] connect $from_net
  [$buffer findITerm $output] connect $out_net
  $buffer setLocation {*}[$last_flop getLocation]
  $buffer setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Core chains
# ---------------------------------------------------------------------------

# The netlist joins each core scan input straight to a scan input of one
# slice, and that slice's scan output straight to the matching core scan
# output. The top's own clk flops are cut into one segment per chain and put
# between the slice's scan output and the port, the southernmost segments
# behind the southernmost slices, so that no segment wire runs the length
# of the die. The slices' scan inputs keep their nets from the RTL.
set fabric_chain [expr {[llength [get_ports $::env(SCAN_IN_PORT)*]] - 1}]
set core_chains {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  set net [port_net "$::env(SCAN_OUT_PORT)\[$chain\]"]
  set slice_pin "NULL"
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isOutputSignal]} {
      set slice_pin $iterm
    }
  }
  if {$slice_pin eq "NULL"} {
    flow_fail "Scan output $chain is driven by no slice."
  }
  if {[llength [$net getITerms]] != 1} {
    flow_fail "The net of scan output $chain also feeds logic."
  }
  lassign [[$slice_pin getInst] getLocation] x y
  lappend core_chains [list $y $chain $slice_pin]
}
set core_chains [lsort -integer -index 0 [lsort -integer -index 1 $core_chains]]

set ordered [serpentine $core_flops $band]
set total [llength $ordered]
set count [llength $core_chains]
set chains {}
for {set k 0} {$k < $count} {incr k} {
  lassign [lindex $core_chains $k] y chain slice_pin
  set segment [lrange $ordered [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
  if {[llength $segment] == 0} {
    continue
  }

  # The chain may not end on the first stage of a synchronizer
  for {set last [expr {[llength $segment] - 1}]} {$last > 0} {incr last -1} {
    if {![matches_any [[lindex $segment $last] getName] $::env(SCAN_CHAIN_END_EXCLUDED)]} {
      break
    }
  }
  set segment [concat [lreplace $segment $last $last] [list [lindex $segment $last]]]

  set slice_name "[[$slice_pin getInst] getName]/[[$slice_pin getMTerm] getName]"
  set out_net [$slice_pin getNet]
  $slice_pin disconnect
  set previous [odb::dbNet_create $block "scan_slice_out_$chain"]
  $slice_pin connect $previous
  foreach inst $segment {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  scan_out_buffer $previous $out_net $chain [lindex $segment end]
  lappend chains [list $chain $segment $slice_name]
}

# ---------------------------------------------------------------------------
# Fabric chain
# ---------------------------------------------------------------------------

# The hclk flops form the last chain on their own. Its end may not be the
# first stage of a synchronizer, whose output could be metastable.
set segment [serpentine $fabric_flops $band]
if {[llength $segment] == 0} {
  flow_fail "No scan flops on $::env(SCAN_FABRIC_CLOCK)."
}
for {set last [expr {[llength $segment] - 1}]} {$last > 0} {incr last -1} {
  if {![matches_any [[lindex $segment $last] getName] $::env(SCAN_CHAIN_END_EXCLUDED)]} {
    break
  }
}
set segment [concat [lreplace $segment $last $last] [list [lindex $segment $last]]]

set previous [port_net "$::env(SCAN_IN_PORT)\[$fabric_chain\]"]
foreach inst $segment {
  [$inst findITerm SI] connect $previous
  set previous [output_net $inst]
}

# The netlist ties this scan output low. The tie cell is replaced by a
# buffer from the last flop of the chain.
set out_net [port_net "$::env(SCAN_OUT_PORT)\[$fabric_chain\]"]
foreach iterm [$out_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set tie [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
}
if {[llength [$out_net getITerms]] > 0} {
  flow_fail "The tied scan output $fabric_chain also feeds logic."
}
scan_out_buffer $previous $out_net $fabric_chain [lindex $segment end]
lappend chains [list $fabric_chain $segment "$::env(SCAN_OUT_PORT)\[$fabric_chain\]"]

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain_report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach entry [lsort -integer -index 0 $chains] {
  lassign $entry chain segment next
  puts $chain_file "chain $chain [llength $segment] $next"
  foreach inst $segment {
    puts $chain_file [$inst getName]
  }
  puts $chain_report [format "chain %2d  %5d top flops  first %s  last %s  joined to %s" $chain \
    [llength $segment] [[lindex $segment 0] getName] [[lindex $segment end] getName] $next]
}
close $chain_file
close $chain_report
utl::info FLW 951 "Scan: [llength $core_flops] core and [llength $fabric_flops] fabric flops in [llength $chains] chains."
