# ===========================================================================
# slice_m7.mk : slice settings routing up to M7
# ===========================================================================

export MACRO_PLACE_HALO  = 2.16 2.16
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
