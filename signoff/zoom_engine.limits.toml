kind = "block"
kit = "asap7"
cells = 50000                       # twice the estimate of 25,000

[limits]
ir_drop_pct = 1.0                   # the engine's share of the 3% per rail

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram7_256x32 = 0.4

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889                  # 1.125 GHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.025]

[[goal]]
figure = "die_area_um2"
max = 20110                         # outline at RTL freeze, 183.00 x 109.89 um at 53% utilization
