include = ["signoff/hge_top.limits.toml", "signoff/hge_top.power.toml", "signoff/hge_top.common.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/hge_top/synth/hge_top.v"
def = "build/hge_top/final/hge_top.def"
gds = "build/hge_top/final/hge_top.gds"
