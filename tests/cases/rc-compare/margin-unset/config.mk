# ===========================================================================
# config.mk : settings without the global route margin
# ===========================================================================

export DESIGN_NAME      = khe_slice
export CTS_SETUP_MARGIN = 30
