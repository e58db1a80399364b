# ===========================================================================
# khe_top_func.sdc : hold uncertainty with its options first
# ===========================================================================

create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_groups -asynchronous -group clk -group hclk

source [file join [file dirname [info script]] khe_common.sdc]
set_clock_uncertainty -from [get_clocks hclk] -to [get_clocks clk] -hold 12
