# ===========================================================================
# cts_pre.tcl : clock wire model, root buffer and SRAM clock pins
# ===========================================================================

source $::env(FLOW_SCRIPTS)/flow_utils.tcl

# The stage summary starts afresh with the tree
file delete $::env(REPORTS_DIR)/stage_summary.rpt

# Clock wire model
# The platform's clock estimate (51 ohm/um) is far above the M5 that the
# tree is routed on, so the tree is balanced on M5's own values.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Tree cells
set_cts_config -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST)

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers. Their clock pins are taken off the clock net
# here and hung on the register tree once it is built. Hardened blocks stay
# on the net, since their views give the tree their own insertion delay.
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set net [$block findNet [get_full_name $port]]
    if {$net ne "NULL"} {
      lappend clock_nets $net
    }
  }
}

set ::sram_clock_pins {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![matches_any [[$inst getMaster] getName] $::env(CTS_DETACHED_MACROS)]} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 944 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net for the tree build."

# ---------------------------------------------------------------------------
# Slice clock pins
# ---------------------------------------------------------------------------

# Their lead before the tree only models the tree to come. With a latency on
# a pin the tree builder times that pin as ideal and gives up its skew on
# purpose, which spread the slice pins over 38 ps in a first trial, so the
# latency is taken off before the tree is built.
if {[info exists ::env(BLOCK_CLOCK_LEAD)]} {
  foreach {pattern lead} $::env(BLOCK_CLOCK_LEAD) {
    unset_clock_latency [get_pins $pattern]
  }
}
