# ===========================================================================
# slice_no_halo.mk : slice settings without a macro keep-out
# ===========================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
