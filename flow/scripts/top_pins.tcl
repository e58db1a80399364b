# ===========================================================================
# top_pins.tcl : pin sides of the top level
# ===========================================================================

source $::env(FLOW_SCRIPTS)/flow_utils.tcl

set block  [ord::get_db_block]
set die    [$block getDieArea]
set centre [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2.0}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# ---------------------------------------------------------------------------
# Lanes and core controls at the south end of the spine
# ---------------------------------------------------------------------------

# Ingress and egress pins lie around the foot of the spine, where their
# registers, dispatch and merge are placed
set south_half [expr {$::env(TOP_SOUTH_PIN_SPAN) / 2.0}]
set_io_pin_constraint \
  -region [format "bottom:%.3f-%.3f" [expr {$centre - $south_half}] [expr {$centre + $south_half}]] \
  -pin_names [port_names {ing_* egr_* clk rst_n scan_en scan_mode}]

# ---------------------------------------------------------------------------
# AHB slave and fabric controls at the north end
# ---------------------------------------------------------------------------

# The fabric scan chain runs through the registers at this end, so its
# two pins sit here too
set fabric_chain [expr {[llength [get_ports $::env(SCAN_IN_PORT)*]] - 1}]
set north_half [expr {$::env(TOP_NORTH_PIN_SPAN) / 2.0}]
set_io_pin_constraint \
  -region [format "top:%.3f-%.3f" [expr {$centre - $north_half}] [expr {$centre + $north_half}]] \
  -pin_names [concat [port_names {ahb_* hclk hresetn}] \
    "$::env(SCAN_IN_PORT)\[$fabric_chain\]" "$::env(SCAN_OUT_PORT)\[$fabric_chain\]"]

# ---------------------------------------------------------------------------
# Core scan chains beside their slices
# ---------------------------------------------------------------------------

# Each core chain starts in a slice, whose scan input the chain's scan
# input port drives. Both pins of the chain go on the die edge behind that
# slice, within its height.
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  set in_port [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set slice "NULL"
  foreach iterm [[$in_port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set slice [$iterm getInst]
    }
  }
  if {$slice eq "NULL"} {
    flow_fail "Scan input $chain drives no slice."
  }
  set box [$slice getBBox]
  set edge [expr {[$box xMax] <= ([$die xMin] + [$die xMax]) / 2 ? "left" : "right"}]
  set_io_pin_constraint \
    -region [format "%s:%.3f-%.3f" $edge [microns [$box yMin]] [microns [$box yMax]]] \
    -pin_names [list "$::env(SCAN_IN_PORT)\[$chain\]" "$::env(SCAN_OUT_PORT)\[$chain\]"]
}
utl::info FLW 980 "Pin regions set: lanes south, AHB north, $fabric_chain core scan chains beside their slices."
