# ===========================================================================
# slice_pdn.tcl : slice supply grid, M1 to M6, pins on M6
# ===========================================================================

source $::env(FLOW_SCRIPTS)/flow_utils.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]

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

define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps cross the rails and the SRAMs' M4 supply pins; a VDD and a VSS
# strap every 2.16 um
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 \
  -offset 1.08 -snap_to_grid

# Each M6 strap is centred on a reserved track, so it takes one reserved
# track and leaves the ones beside it free: width 0.288 um covers two slice
# tracks on each side. Centres of VDD and VSS straps lie 14 reserved tracks
# apart (2.688 um).
lassign [reserved_track_grid $::env(RESERVED_TRACK_LAYER)] reserved_origin reserved_step
set reserved_origin [microns $reserved_origin]
set reserved_step   [microns $reserved_step]
set strap_width 0.288
set strap_spacing [expr {14 * $reserved_step - $strap_width}]
set strap_pitch   [expr {28 * $reserved_step}]
set core_y0 [microns [$core yMin]]
set first_centre [expr {$reserved_origin + [snap_up [expr {$core_y0 + 1.0 - $reserved_origin}] $reserved_step]}]
set strap_offset [expr {$first_centre - $strap_width / 2.0 - $core_y0}]
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------

# The core's M5 straps pass over the SRAMs, which block M1 to M4 only; vias
# join them to the macros' horizontal M4 supply pins.
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
