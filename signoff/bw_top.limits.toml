# bw_top: limits of the top level, from the specification
kind = "block"
kit  = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128   = 3.0
macro_mw.fakeram7_256x32   = 1.2
macro_mw.fakeregfile_64x64 = 1.5

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.8889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["fh_clk"]
modes          = ["func"]
period_ns      = 2.56
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name           = ["smp_clk*"]
modes          = ["func"]
period_ns      = 8.138
uncertainty_ns = [0.008, 0.2441]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name      = ["fh_*"]
modes     = ["func"]
input_ns  = [0.0, 1.15]
output_ns = [0.0, 1.15]

[[timing.port]]
name      = ["dfe*"]
modes     = ["func"]
input_ns  = [0.0, 3.25]
output_ns = [0.0, 3.25]

[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name      = ["*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_symbol_cycles"
max    = 12800
