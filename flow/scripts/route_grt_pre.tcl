# ===========================================================================
# route_grt_pre.tcl : global router's layer capacity
# ===========================================================================

# The platform withholds a quarter of every layer's tracks from the global
# router. The detailed router finds most of them free, so the global routes
# took detours of up to seven times a net's length round the spine, which
# the detailed routes did not, and the estimates on them lost up to 180 ps.
set_global_routing_layer_adjustment \
  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)

# Layer overrides
# The router rounds each gcell edge's capacity down to whole tracks after
# the adjustment. Where an edge holds only a few open tracks, as the
# reserved M6 tracks over a block do, 10% takes one track of three.
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
  foreach {layer share} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
  }
}
