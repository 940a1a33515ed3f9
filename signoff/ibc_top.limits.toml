kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "req_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "wr_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "smp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "mbist"]
input_pct = [0, 40]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "mbist"]
output_pct = [0, 40]

[[timing.port]]
name = "tms"
modes = ["func", "mbist"]
input_pct = [0, 40]

[[timing.port]]
name = "tdi"
modes = ["func", "mbist"]
input_pct = [0, 40]

[[timing.port]]
name = "tdo*"
modes = ["func", "mbist"]
output_pct = [0, 40]

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_cycles_per_block16"
max = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 8

[[goal]]
figure = "bench_mbist_cycles"
max = 9999

# Outline at RTL freeze: 712.8 x 228.96 um, eight partitions in two rows of
# four, 4.32 um channels and the spine.
[[goal]]
figure = "die_area_um2"
max = 163300
