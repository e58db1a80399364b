# ===========================================================================
# rc_estimate.tcl : global-route parasitics and net lengths of a layout
# ===========================================================================

foreach lib $::env(RC_LIBS) {
  read_liberty $lib
}
read_db $::env(RC_ODB)

# The estimate takes the layer values that the flow uses before extraction
source $::env(RC_SETTINGS)
estimate_parasitics -global_routing -spef_file $::env(RC_ESTIMATE)

# Length of every net on its global route and on its drawn wires, by layer
report_wire_length -net [get_nets *] -global_route -detailed_route -verbose \
  -file $::env(RC_LENGTHS)
