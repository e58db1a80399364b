# ===========================================================================
# stage_margins.mk : placement margin short of its measured shift
# ===========================================================================

export PLACE_SETUP_MARGIN   = 20
export CTS_SETUP_MARGIN     = 30
export GRT_SETUP_MARGIN     = 0
export ECO_SETUP_MARGIN     = 0
export CTS_HOLD_MARGIN      = 6
export GRT_HOLD_MARGIN      = 4
export ECO_HOLD_MARGIN      = 1
export PORT_HOLD_MARGIN     = 5
export ROUTE_SETUP_SLACK_FLOOR = -2
