# ===========================================================================
# khe_common.sdc : uncertainty written in ns
# ===========================================================================

set_clock_uncertainty -setup 0.030 [all_clocks]
set_clock_uncertainty -hold  0.008 [all_clocks]
