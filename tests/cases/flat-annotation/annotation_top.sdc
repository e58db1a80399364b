# ===========================================================================
# annotation_top.sdc : one clock and the two ports of the top
# ===========================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_input_delay  400 -clock clk [get_ports data_in]
set_output_delay 450 -clock clk [get_ports data_out]
