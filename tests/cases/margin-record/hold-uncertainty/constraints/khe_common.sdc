# ===========================================================================
# khe_common.sdc : hold uncertainty of 10 ps
# ===========================================================================

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]
