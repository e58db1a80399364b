# khe_slice sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 48000                      # ceiling: twice the planned 24,000 cells of one slice

[limits]
ir_drop_pct = 1.5                  # the slice's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram_256x128 = 1.5 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"            # outline at 53% utilization, set at the RTL freeze (119.7 x 190.1 um die)
max = 23000
