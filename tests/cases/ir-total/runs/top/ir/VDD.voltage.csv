Instance, X location, Y location, Voltage
g_slice[0].u_slice, 20.000, 25.000, 0.6250
g_slice[1].u_slice, 50.000, 25.000, 0.6260
u_spine.lane_buf, 35.000, 25.000, 0.6240
u_egress.out_buf, 100.000, 100.000, 0.6210
u_ahb.hrdata_buf, 60.000, 90.000, 0.6230
