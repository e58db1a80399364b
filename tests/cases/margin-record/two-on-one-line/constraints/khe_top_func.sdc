# ===========================================================================
# khe_top_func.sdc : second uncertainty on the line of another
# ===========================================================================

create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_groups -asynchronous -group clk -group hclk

source [file join [file dirname [info script]] khe_common.sdc]
set_clock_uncertainty -setup 30 [get_clocks clk]; set_clock_uncertainty -setup 45 [get_clocks hclk]
