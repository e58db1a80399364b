# ===========================================================================
# route_grt_pre.tcl : global router's layer capacity
# ===========================================================================

# The platform withholds a quarter of every layer's tracks from the global
# router. The detailed router finds most of them free, so the global routes
# took detours of up to seven times a net's length round the spine, which
# the detailed routes did not, and the estimates on them lost up to 180 ps.
set_global_routing_layer_adjustment \
  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
