# Top level of the Nutria-MEE memory encryption engine
kind = "block"
kit  = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# Clocks by mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.150, 0.150]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.150, 0.150]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["func"]
uncertainty_ns = [0.008, 0.030]

# Port budgets, functional mode
[[timing.port]]
name      = ["fab_req_*"]
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["fab_rsp_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["mc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["tf_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Port budgets, scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Throughput and latency, from the top-level bench
[[goal]]
figure = "line_cycles_at_eight_partitions"
value  = "bench_cycles_per_line * bench_partitions / 8"
max    = 6.0

[[goal]]
figure = "bench_partitions"
min    = 6
max    = 8

[[goal]]
figure = "bench_tag_hit_cycles"
max    = 8

[[goal]]
figure = "bench_decrypt_cycles"
max    = 27

# Outline at RTL freeze: four partition columns and two rows, channels of at
# most 12 um, the spine and the edge strips
[[goal]]
figure = "die_area_um2"
max    = 148000
