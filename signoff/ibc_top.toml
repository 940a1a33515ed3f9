# ibc_top sign-off

include = ["signoff/ibc_top.limits.toml", "signoff/ibc_top.power.toml", "signoff/ibc_top.settings.toml"]
design = "design.json"

[files]
synth = "build/top-synth/ibc_top.v"
def = "build/top/10_final.def"
gds = "build/top/10_final.gds"

# Workload power of release 2.0, 10% below release 1.1's 178.5 mW
# (Greybull-IBC design specification, section Power recovery: release 2.0)
[[goal]]
figure = "power_mw"
max = 160.6
