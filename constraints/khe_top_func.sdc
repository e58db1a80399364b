# ===========================================================================
# khe_top_func.sdc : top constraints in functional mode
# ===========================================================================

# Core clock
set clk_period 1000
create_clock -name clk -period $clk_period [get_ports clk]

# Fabric clock
set hclk_period 2000
create_clock -name hclk -period $hclk_period [get_ports hclk]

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

# Port budgets
set ingress_delay    400
set egress_delay     450
set ahb_input_delay  900
set ahb_output_delay 1000

source [file join [file dirname [info script]] khe_top_common.sdc]
