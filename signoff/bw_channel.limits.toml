# bw_channel: limits of the channel partition, from the specification
kind = "block"
kit  = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.8889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["smp_clk*"]
modes          = ["func"]
period_ns      = 8.138
uncertainty_ns = [0.008, 0.2441]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]
