# ibc_top sign-off, release 1.1: ECO 1 on the routed top of release 1.0

include = ["signoff/ibc_top.limits.toml", "signoff/ibc_top.power.toml", "signoff/ibc_top.settings.toml"]

# Keep the design's name, so that the record holds the ECO to release 1.0's figures
name = "ibc_top"
design = "designs/ibc_top_eco1.json"

[vars]
eco = "build/eco1"
start = "build/top"

[files]
synth = "$eco/synth/ibc_top.v"
def = "$eco/11_eco.def"
gds = "$eco/11_eco.gds"

# Compare with the routed top of release 1.0
# The ECO changes the TAP's logic and moves six of its flops to the falling
# edge of tck, so the netlist, its logic and the sinks of the tck tree differ,
# and one new gate is drawn in every base layer. Ports, pin shapes and order,
# the outline and every placed cell must stay.
[frozen]
start = "$start/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "netlist, logic and clock_tree change with the function: six TAP flops take the inverted tck and one gate is added; base_layers change under that gate"

# Goals of ECO 1, from the size of its patch (Greybull-IBC design specification, section ECO 1)
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60
