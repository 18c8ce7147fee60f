include = ["signoff/hge_slice_large.limits.toml", "signoff/hge_slice.common.toml"]
design = "designs/hge_slice_large.json"

[files]
synth = "build/hge_slice_large/synth/hge_slice_large.v"
def = "build/hge_slice_large/final/hge_slice_large.def"
gds = "build/hge_slice_large/final/hge_slice_large.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/large/fakeram_256x128.sv"]
