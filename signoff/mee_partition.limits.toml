# Crypto partition of the Nutria-MEE memory encryption engine
kind = "block"
kit  = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 5.0, fakeram7_64x256 = 4.0 }

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["func"]
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: the 1.5:1 core at 52% utilization, with its edge margins
[[goal]]
figure = "die_area_um2"
min    = 11200
max    = 11500
