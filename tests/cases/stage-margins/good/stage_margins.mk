# ===========================================================================
# stage_margins.mk : margins in effect for the typed-in run
# ===========================================================================

# shift by run (ps): T1 -37.2, T2 -30.4
export PLACE_SETUP_MARGIN   = 38
# shift by run (ps): T1 -29.4, T2 -12.0
export CTS_SETUP_MARGIN     = 30
# shift by run (ps): T1 +1.8, T2 +0.4
export GRT_SETUP_MARGIN     = 0
# shift by run (ps): T1 +0.3
export ECO_SETUP_MARGIN     = 0
# shift by run (ps): T1 -5.2
export CTS_HOLD_MARGIN      = 6
# shift by run (ps): T1 -3.6
export GRT_HOLD_MARGIN      = 4
# shift by run (ps): T1 -0.4
export ECO_HOLD_MARGIN      = 1
# shift beyond other paths by run (ps): T1 -4.1, T2 +1.0
export PORT_HOLD_MARGIN     = 5
export ROUTE_SETUP_SLACK_FLOOR = -2
