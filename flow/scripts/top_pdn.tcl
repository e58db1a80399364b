# ===========================================================================
# top_pdn.tcl : top supply grid to M7 over the slices
# ===========================================================================

source $::env(FLOW_SCRIPTS)/flow_utils.tcl

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 \
  -offset 1.08 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.4 -pitch 5.376 -offset 1.2

# M7 straps run the full height over both slice columns and the spine, a
# VDD and a VSS strap every 2.7 um, and cross every M6 strap of a slice.
# The slices draw nearly nine tenths of the block's current through these
# straps: at twice this pitch the drop from the feed points reached 1.63%,
# above the top's share of 1.5%.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 \
  -offset 1.35 -snap_to_grid

# The default via arrays between M6 and M7 break the cut spacing rule, so
# the cut pitch is given
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ---------------------------------------------------------------------------
# Slice grid
# ---------------------------------------------------------------------------

# Each slice's supply pins are its M6 straps, and the top's M7 straps
# join them where they cross. The top's M5 and M6 straps stop 2.16 um from
# the slices' sides: ending 0.14 um from a slice, they left the router no
# room to bring M6 wires down to the slice pins (38 spacing and short
# violations against the strap ends on the first routed top).
define_pdn_grid -name slice -voltage_domains CORE -macro -cells $::env(TOP_BLOCK_MASTER) \
  -halo {2.16 0 2.16 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
