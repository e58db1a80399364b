# ===========================================================================
# khe_common.sdc : setup uncertainty of 40 ps
# ===========================================================================

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
