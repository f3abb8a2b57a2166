kind = "block"
kit = "asap7"
cells = 34000                       # twice the estimate of 17,000 for the top's own logic

[limits]
ir_drop_pct = 2.0                   # the top's share of the 3% per rail

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889                  # 1.125 GHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0                     # 250 MHz, asynchronous to clk
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.440]             # m_axis_tready
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[goal]]
figure = "bench_fine_channels_per_kcycle"
min = 500                           # N/2 fine channels per engine every 8N cycles, eight engines

[[goal]]
figure = "die_area_um2"
max = 188453                        # outline at RTL freeze, 380.16 x 495.72 um: engines at 53%, 12 um spine, aspect 1.3
