# ===========================================================================
# top_config.mk : top settings read by the floorplan check
# ===========================================================================

export MACRO_PLACE_HALO  = 2.16 2.16
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
