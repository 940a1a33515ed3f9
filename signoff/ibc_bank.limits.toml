kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 1.2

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

# Outline at RTL freeze: 172.8 x 86.4 um, the smallest 2:1 outline whose core
# holds the upright 84 um SRAMs. The 54% utilization is not reachable at this
# height and stays an open target of the specification.
[[goal]]
figure = "die_area_um2"
max = 14930
