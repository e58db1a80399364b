# ===========================================================================
# khe_common.sdc : uncertainty of every clock in every mode
# ===========================================================================

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
