# ===========================================================================
# khe_slice_capture.sdc : slice constraints in scan capture
# ===========================================================================

# Core clock
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

# Test controls
# Capture runs in scan mode
set_case_analysis 1 [get_ports scan_mode]
# Capture takes the functional inputs of every flop
set_case_analysis 0 [get_ports scan_en]

# Outside delay
# Test modes give the outside 40% of the period, as at the top's ports
set interface_delay [expr {0.4 * $clk_period}]

source [file join [file dirname [info script]] khe_slice_common.sdc]
