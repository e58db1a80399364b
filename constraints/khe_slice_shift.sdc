# ===========================================================================
# khe_slice_shift.sdc : slice constraints in scan shift
# ===========================================================================

# Core clock
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

# Test controls
# Shift runs in scan mode
set_case_analysis 1 [get_ports scan_mode]
# Shift selects the scan inputs of every flop
set_case_analysis 1 [get_ports scan_en]

# Outside delay
# Test modes give the outside 40% of the period, as at the top's ports
set interface_delay [expr {0.4 * $clk_period}]

source [file join [file dirname [info script]] khe_slice_common.sdc]
