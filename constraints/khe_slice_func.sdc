# ===========================================================================
# khe_slice_func.sdc : slice constraints in functional mode
# ===========================================================================

# Core clock
set clk_period 1000
create_clock -name clk -period $clk_period [get_ports clk]

# Test controls
# Sign-off holds scan off here. The layout flow sets SCAN_CONTROLS_FREE to
# leave both controls free, so that repair also sees the shift paths.
if {[info exists ::env(SCAN_CONTROLS_FREE)]} {
  # Scan controls change only between test patterns, never at speed
  set_false_path -from [get_ports {scan_en scan_mode}]
} else {
  # Scan mode off in functional operation
  set_case_analysis 0 [get_ports scan_mode]
  # Scan enable off in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

# Outside delay
# The top keeps 350 ps of every spine path to and from the slice
set interface_delay 650

source [file join [file dirname [info script]] khe_slice_common.sdc]
