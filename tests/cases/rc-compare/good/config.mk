# ===========================================================================
# config.mk : the two margins that the comparison reads
# ===========================================================================

export DESIGN_NAME      = khe_slice
export CTS_SETUP_MARGIN = 30
export GRT_SETUP_MARGIN = 0
