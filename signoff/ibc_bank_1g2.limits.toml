# Speed grade of 1.2 GHz: the core clock at 0.833 ns in func and mbist, the
# asynchronous crossings bounded to one core period, and every other limit as
# at 1.0 GHz. Port budgets stay in picoseconds, since the neighbours' timing
# does not change with this block's clock.
# Each SRAM counts 4.8 mW at the workload: its Liberty gives 3.36 mW at one
# access a cycle at 1.2 GHz, and sign-off adds 1.44 mW.
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 1.44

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

# Outline at RTL freeze: 172.8 x 86.4 um, the smallest 2:1 outline whose core
# holds the upright 84 um SRAMs. The 54% utilization is not reachable at this
# height and stays an open target of the specification.
[[goal]]
figure = "die_area_um2"
max = 14930
