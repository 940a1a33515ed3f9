# Speed grade of 1.2 GHz: the core clock at 0.833 ns in func and mbist, the
# asynchronous crossings bounded to one core period, and every other limit as
# at 1.0 GHz. Port budgets stay in picoseconds, since the neighbours' timing
# does not change with this block's clock.
# Planned cells: twice the top's own logic as planned after trial synthesis
# (about 38,200 cells).
kind = "block"
kit = "asap7"
cells = 76000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.833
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
