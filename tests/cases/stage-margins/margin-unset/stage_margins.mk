# ===========================================================================
# stage_margins.mk : margins without the global route hold margin
# ===========================================================================

export PLACE_SETUP_MARGIN   = 38
export CTS_SETUP_MARGIN     = 30
export GRT_SETUP_MARGIN     = 0
export ECO_SETUP_MARGIN     = 0
export CTS_HOLD_MARGIN      = 6
export ECO_HOLD_MARGIN      = 1
export PORT_HOLD_MARGIN     = 5
export ROUTE_SETUP_SLACK_FLOOR = -2
