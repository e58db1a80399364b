# ===========================================================================
# scan_stitch.tcl : scan chains stitched by placement order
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
proc clock_source {net} {
  global clock_source_cache
  set start $net
  set seen 0
  while {1} {
    if {[info exists clock_source_cache($net)]} {
      set port $clock_source_cache($net)
      break
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [incr seen] > 64} {
      set port ""
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set port ""
      break
    }
    set net [$input getNet]
  }
  set clock_source_cache($start) $port
  return $port
}

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $twins [[$inst getMaster] getName]] < 0} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set port [expr {$clock_net eq "NULL" ? "" : [clock_source $clock_net]}]
  dict lappend flops_by_clock $port $inst
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------

# Rows of flops are taken in bands from south to north, west to east and
# back in turn, and each clock's list is cut into its chains in that order.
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

# A chain must not end on the first stage of a synchronizer, whose output
# would then be shifted out of a register that may be metastable
proc chain_end_allowed {inst} {
  return [expr {![matches_any [$inst getName] $::env(SCAN_CHAIN_END_EXCLUDED)]}]
}

set chains {}
foreach domain $::env(SCAN_DOMAINS) {
  lassign $domain clock first_chain chain_count
  if {![dict exists $flops_by_clock $clock]} {
    flow_fail "No scan flops on clock $clock."
  }
  set ordered [serpentine [dict get $flops_by_clock $clock] $band]
  dict unset flops_by_clock $clock
  set total [llength $ordered]
  for {set k 0} {$k < $chain_count} {incr k} {
    set begin [expr {$k * $total / $chain_count}]
    set end   [expr {($k + 1) * $total / $chain_count - 1}]
    set chain [lrange $ordered $begin $end]
    for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
      if {[chain_end_allowed [lindex $chain $last]]} {
        break
      }
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    lappend chains [list [expr {$first_chain + $k}] $chain]
  }
}
foreach clock [dict keys $flops_by_clock] {
  flow_fail "[llength [dict get $flops_by_clock $clock]] scan flops on clock '$clock' belong to no chain."
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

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

# The RTL ties each scan output low; its driver is replaced by a buffer from
# the last flop of the chain, and cells left without loads are removed.
proc drive_port {net source_net name} {
  set block [ord::get_db_block]
  set orphans {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend orphans [$iterm getInst]
      $iterm disconnect
    }
  }
  lassign $::env(SCAN_BUFFER) cell input output
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  [$buffer findITerm $input] connect $source_net
  [$buffer findITerm $output] connect $net
  while {[llength $orphans] > 0} {
    set inst [lindex $orphans 0]
    set orphans [lrange $orphans 1 end]
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] > 1} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {[$iterm isInputSignal] && $input_net ne "NULL"} {
        set driver [$input_net getFirstOutput]
        if {$driver ne "NULL" && [$input_net getITermCount] == 2} {
          lappend orphans [$driver getInst]
        }
      }
    }
    odb::dbInst_destroy $inst
  }
  return $buffer
}

# Where the RTL already runs a scan input into a hardened block, that
# block's own chain follows this level's flops: the segment is put between
# the port and the block's scan input. Otherwise the chain ends at its port.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain_report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach entry $chains {
  lassign $entry index chain
  set previous [port_net "$::env(SCAN_IN_PORT)\[$index\]"]
  set downstream {}
  foreach iterm [$previous getITerms] {
    if {[$iterm isInputSignal]} {
      lappend downstream $iterm
      $iterm disconnect
    }
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set last [lindex $chain end]
  if {[llength $downstream] > 0} {
    foreach iterm $downstream {
      $iterm connect $previous
    }
    set tail "[[[lindex $downstream 0] getInst] getName]/[[[lindex $downstream 0] getMTerm] getName]"
  } else {
    set buffer [drive_port [port_net "$::env(SCAN_OUT_PORT)\[$index\]"] $previous "scan_out_buffer_$index"]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    set tail "$::env(SCAN_OUT_PORT)\[$index\]"
  }

  puts $chain_file "chain $index [llength $chain] $tail"
  foreach inst $chain {
    puts $chain_file [$inst getName]
  }
  puts $chain_report [format "chain %d  %6d flops  first %s  last %s  then %s" $index [llength $chain] \
    [[lindex $chain 0] getName] [$last getName] $tail]
}
close $chain_file
close $chain_report
utl::info FLW 950 "Scan: [llength $chains] chains stitched."
