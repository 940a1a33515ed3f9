# ibc_top sign-off

include = ["signoff/ibc_top.limits.toml", "signoff/ibc_top.power.toml", "signoff/ibc_top.settings.toml"]
design = "design.json"

[files]
synth = "build/top-synth/ibc_top.v"
def = "build/top/10_final.def"
gds = "build/top/10_final.gds"
