include = ["signoff/hge_slice.limits.toml", "signoff/hge_slice.common.toml"]
design = "designs/hge_slice.json"

[files]
synth = "build/hge_slice/synth/hge_slice.v"
def = "build/hge_slice/final/hge_slice.def"
gds = "build/hge_slice/final/hge_slice.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]
