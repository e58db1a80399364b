Instance, X location, Y location, Voltage
g_slice[0].u_slice, 20.000, 25.000, 0.0040
g_slice[1].u_slice, 50.000, 25.000, 0.0035
u_spine.lane_buf, 35.000, 25.000, 0.0050
u_egress.out_buf, 100.000, 100.000, 0.0085
u_ahb.hrdata_buf, 60.000, 90.000, 0.0060
