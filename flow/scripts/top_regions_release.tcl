# ===========================================================================
# top_regions_release.tcl : unit regions removed, then port buffers
# ===========================================================================

# The regions shape global placement only. A region keeps out every cell
# that is not its member, so a buffer on a net that leaves a unit would be
# pushed far from its wire. Repair and legalization therefore run without
# them.
set block [ord::get_db_block]
set released {}
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  lappend released [$region getName]
  odb::dbRegion_destroy $region
}
utl::info FLW 972 "Unit regions released after global placement: [join $released {, }]."

# Port buffers
# The flow's own port buffers are left out (DONT_BUFFER_PORTS), because they
# would be placed before the regions are released and land outside the
# lane region, far from both pin and register. They are put in here, at
# their pins, and the next repair and legalization place them.
buffer_ports
